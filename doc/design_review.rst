Design review
=============

The plan was reviewed before design work began, against the requirements alone, by working concrete cases through it. Each row gives the case that failed, its severity, the change made to the plan, and the test or run that covers it. A second reading of the plan found three more faults in the ring and blanking rules (R11 to R13), which were settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write to copy 3 arrives there with hop count 0. Copies 4 to 11 also receive 0 and execute it, and a read returns the last copy's register.
     - high
     - The executing node forwards the frame with hop count 254, which no node executes or changes.
     - ``icc_chain_tb`` run ``r1_hop_count``: a write and read-back of each of three chained copies, a broadcast, and a frame that leaves the chain unspent.
   * - R2
     - A table reload with ``ring_in_valid`` always high cannot be split into frames, and a node that counts eight words loses alignment for good when its reset ends in mid-burst.
     - high
     - Frames are separated by at least one idle word, only a run of exactly eight words executes, and a node leaving reset waits for an idle word.
     - Bench run ``r2_framing``: frames of seven and nine words, and a ring reset released at every word of a burst.
   * - R3
     - A frame could not carry its own outcome, since the pixel domain decides after the frame has been forwarded, and a broadcast overwrote each copy's status.
     - high
     - Frames carry no status. Each node executes after the last word and keeps sticky refusal flags, read with ``FETCH``. Frames come every nine ring clocks and the handshake must finish within that spacing.
     - Bench run ``r3_reload``: a back-to-back reload at the nine-clock spacing with a status read-back and no ``BUSY`` refusal.
   * - R4
     - With ``pix_rst_n`` low, a frame loaded the request register and raised the request, and a reset during an unsynchronized acknowledge made a request execute twice.
     - high
     - The pixel reset state is synchronized into the ring domain, the node refuses work while it is set, and ``pix_rst_n`` lasts at least 40 ns.
     - Bench run ``r4_pixel_reset``, and run ``reset_min`` for the minimum length swept over a transfer.
   * - R5
     - Blanking counted from a line number, so a source that stopped in mid-frame never reached blanking, and a format change opened it in mid-picture.
     - medium
     - A table stage is in blanking once no valid pixel has reached it for ``BLANK_CLOCKS`` clocks, and any valid pixel ends it.
     - Bench run ``r5_blanking``: loads with no video, after a source stops, and a write refused in a horizontal gap.
   * - R6
     - A commit with no start of frame locked the shadow registers while the input stayed idle.
     - medium
     - A status bit shows a pending commit and ``CANCEL`` withdraws it.
     - Bench run ``r6_commit``: a commit, a cancel and an accepted write with no video, and a commit across back-to-back frames.
   * - R7
     - A scan chain that continues into the copy below, on a clock that arrives later there, fails hold by about 16 ps at the fast corner.
     - medium
     - Every chain ends in a lockup latch, transparent while its clock is low, before its ``scan_out``.
     - The scan flush simulation (tests/scan) through two stacked copies, with the lower copy's clocks 300 ps late. It passes on the placed netlist and on the routed netlists of runs R4 and R5, and a netlist with the lockup latches replaced by buffers fails it.
   * - R8
     - Abutted ring and scan links were budgeted twice, so two copies that each pass sign-off need 10 ns in a 9.7 ns window.
     - medium
     - The constraints split each link's period between its halves: ring outputs 6.0 ns and inputs 4.0 ns, scan outputs 4.0 ns and inputs 6.0 ns.
     - The port timing of each mode, and the link check (scripts/check_link.tcl), which adds the output half of one copy to the input half of the next. On the placed database the ring link missed hold by 109 ps, before any clock tree or hold repair. On the routed layouts of runs R4 and R5 every link passes in both modes at both corners, the ring link with at least 90 ps of hold to spare at FF and the scan links with over 4.5 ns of setup.
   * - R9
     - Straps on M5 and M6 with block pins on M8 and M9 left no layer joining M6 to M8, and power on M6 took the bus's only free horizontal layer over the macros.
     - medium
     - The grid is M1 and M2 rails, M5 straps, and M8 and M9 pins, with via stacks where M5 crosses M8. M6 carries no power.
     - The grid check in the placement flow, and the static drop of runs R4 and R5: 0.88% on each rail, against 3%.
   * - R10
     - Rounding the FP32 sum to binary16 in the one clock before the log-encode address register took about 28 FO4 of the 25 available.
     - low
     - The rounding takes two clocks.
     - The placed timing report at the slow corner.
   * - R11
     - A node whose ring reset ends as the first word of a frame arrives forwards the whole frame with its hop count unchanged, so the next node executes it.
     - high
     - After a ring reset a node forwards nothing until it has sampled an idle word, so a frame that started in the reset is dropped whole.
     - Bench run ``r2_framing`` and the control-path unit bench (``ring_reset_at_frame_start``).
   * - R12
     - A pixel reset that starts while a request is outstanding discards the write with no flag, and the host reads a clean status.
     - medium
     - A node that sees the pixel reset with a request outstanding abandons it and sets ``RESET``.
     - Bench run ``r4_pixel_reset`` and the control-path unit bench (``pixel_reset_abandons_request``).
   * - R13
     - A pixel reset that ends in a horizontal gap opens blanking at once, so table writes are accepted in the active picture until the next line.
     - medium
     - After a pixel reset a stage is outside blanking and needs ``BLANK_CLOCKS`` clocks without a valid pixel, and ``BLANK_CLOCKS`` resets to 65535.
     - Bench run ``r5_blanking`` and the table stages' unit benches.
