Interface
=========

The input color corrector has three interfaces: a video input and a video output in the pixel clock domain, and a configuration ring in the ring clock domain. Scan ports complete the boundary. Every number that a testbench needs to check the block from its ports is given here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``pix_clk``
     - in
     -
     - Pixel clock, 1.188 GHz (841.75 ps) in ``func``, 100 MHz in ``shift``
   * - ``pix_rst_n``
     - in
     - async
     - Pixel domain reset, active low, at least 40 ns
   * - ``s_axis_tdata[35:0]``
     - in
     - ``pix_clk``
     - Input pixel: R in bits 11:0, G in 23:12, B in 35:24, 12-bit codes
   * - ``s_axis_tvalid``
     - in
     - ``pix_clk``
     - Input pixel valid
   * - ``s_axis_tuser``
     - in
     - ``pix_clk``
     - Start of frame, with the first pixel of a frame
   * - ``s_axis_tlast``
     - in
     - ``pix_clk``
     - End of line, with the last pixel of a line
   * - ``m_axis_tdata[35:0]``
     - out
     - ``pix_clk``
     - Output pixel, packed as the input
   * - ``m_axis_tvalid``
     - out
     - ``pix_clk``
     - Output pixel valid
   * - ``m_axis_tuser``
     - out
     - ``pix_clk``
     - Start of frame
   * - ``m_axis_tlast``
     - out
     - ``pix_clk``
     - End of line
   * - ``ring_clk``
     - in
     -
     - Ring clock, 100 MHz, asynchronous to ``pix_clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring domain reset, active low, at least 40 ns
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - Ring word valid
   * - ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - Ring word
   * - ``ring_clk_out``
     - out
     -
     - ``ring_clk`` forwarded to the next copy
   * - ``ring_out_valid``
     - out
     - ``ring_clk_out``
     - Forwarded word valid
   * - ``ring_out_data[7:0]``
     - out
     - ``ring_clk_out``
     - Forwarded word
   * - ``scan_in[7:0]``
     - in
     - ``pix_clk``, ``ring_clk``
     - Scan chain inputs (chain 7 is on ``ring_clk``)
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     -
     - Test mode, 0 in ``func``; forces every clock gate open
   * - ``scan_out[7:0]``
     - out
     - ``pix_clk``, ``ring_clk``
     - Scan chain outputs, each from a lockup latch
   * - ``scan_en_out``
     - out
     -
     - Buffered copy of ``scan_en``
   * - ``test_mode_out``
     - out
     -
     - Buffered copy of ``test_mode``

In the RTL ``scan_out`` is tied low. The chains exist only in the netlist after scan insertion.

Video
-----

Video follows AXI4-Stream without ``tready``. A pixel is transferred at every rising edge of ``pix_clk`` at which ``s_axis_tvalid`` is high. The block never stalls and has no backpressure. A frame starts with a pixel that has ``tuser`` set, and a line ends with a pixel that has ``tlast`` set. The block does not count lines or pixels, so any format, with any valid gaps, passes unchanged in timing.

Each pixel leaves on ``m_axis`` exactly 46 clocks after it is accepted. A pixel sampled at rising edge *n* of ``pix_clk`` is driven on ``m_axis`` from just after edge *n* + 45, so a receiver samples it at edge *n* + 46. The latency is the same for every format, gap pattern, coefficient and table content. ``m_axis_tuser`` and ``m_axis_tlast`` leave with their pixel.

From release 1.1 on, every 12-bit component code of every output pixel, after the re-encode rounding and its saturation to 0 and 4095, leaves as min(max(code, ``CLAMP_LOW``), ``CLAMP_HIGH``), and as ``CLAMP_HIGH`` when ``CLAMP_LOW`` is above ``CLAMP_HIGH`` (Register map). The clamp does not touch ``m_axis_tvalid``, ``m_axis_tuser`` or ``m_axis_tlast`` and does not change the latency. At the reset values, 0 and 4095, every code passes unchanged, so the video of a copy whose clamp is never written is that of release 1.0. The ring sees the change: a ``READ`` of 0x0004 answers ``ADDRESS`` in release 1.0 and ``OK`` in release 1.1, which tells a host the release, since the block has no version register.

While ``m_axis_tvalid`` is low, ``m_axis_tdata`` holds the value of the last valid output pixel and ``m_axis_tuser`` and ``m_axis_tlast`` are low. Before the first output pixel after power-up, ``m_axis_tdata`` is undefined.

Input ``tuser`` and ``tlast`` are ignored while ``s_axis_tvalid`` is low.

Resets
------

Each domain has its own active-low reset, synchronized in its own domain by two flip-flops. Registers reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Reset
     - Minimum
     - Effect
   * - ``pix_rst_n``
     - 40 ns
     - Clears the pixel pipeline's valid and marker bits, the request handshake's pixel side, the commit state and the blanking counters. Sets every coefficient register, shadow and active (and staged, for the clamp bounds of release 1.1), to its reset value and ``blank_clocks`` to 65535. In release 1.1 it also clears re-encode's swap bits and the clamp's response. Table contents are kept.
   * - ``ring_rst_n``
     - 40 ns
     - Clears the ring node: frame assembly, forwarding, status flags, the fresh flag, the result copy and the request register. The pixel domain is not affected.

40 ns is four ring clocks. That is long enough for the ring node to sample a pixel reset through its two-flop synchronizer, and far longer than the two pixel clocks that the pixel domain needs.

The first pixel accepted after ``pix_rst_n`` rises is the one presented at the third rising edge of ``pix_clk`` that samples ``pix_rst_n`` high. Pixels presented earlier are dropped. ``m_axis_tvalid`` is low from the second rising edge of ``pix_clk`` after ``pix_rst_n`` is sampled low until the first accepted pixel leaves. A pixel reset in mid-frame ends the pipeline's contents: pixels inside the block are lost.

While the pixel domain is in reset, the ring node refuses every frame that needs it (``WRITE``, ``READ``, ``COMMIT`` and ``CANCEL``) and sets ``RESET`` in its status. The ring node sees the reset state through its own two-flop synchronizer, so a frame that ends up to three ring clocks after ``pix_rst_n`` falls can still be sent to the pixel domain, and one that ends up to three ring clocks after ``pix_rst_n`` rises can still be refused with ``RESET``. If the ring node sees a pixel reset while a request is outstanding (request raised and its result not yet taken), it abandons the request, sets ``RESET`` and waits for the acknowledge to be low. The outcome of an abandoned request is unknown, and the host must repeat it. The ring keeps forwarding words through a pixel reset.

A ring reset acts from the second rising edge of ``ring_clk`` that samples ``ring_rst_n`` low: from that edge on, no word is forwarded and no frame executed. A request raised before that edge is still carried out in the pixel domain, but its outcome is lost, and the host must repeat it. After a ring reset, the node forwards nothing (``ring_out_valid`` low) until it has sampled ``ring_in_valid`` low once. After ``ring_rst_n`` rises, the idle word that ends the wait must be sampled at or after the third rising edge that samples ``ring_rst_n`` high. A frame whose first words fell inside the reset is dropped whole, neither executed nor forwarded. The node also treats the handshake as busy until it has sampled the acknowledge low, so a request that the pixel domain was executing completes before a new one is loaded.

After a pixel reset, the pixel side of the handshake waits for the request to be low before it accepts a new request, so a request raised before the reset is never executed after it.

Configuration ring
------------------

Copies are chained by abutment: ``ring_out_*`` and ``ring_clk_out`` of one copy drive ``ring_in_*`` and ``ring_clk`` of the next. Words are 8 bits, one per ``ring_clk`` in which ``ring_in_valid`` is high. Every node forwards every word, with its valid bit, two ring clocks after it samples it: a word sampled at edge *n* is driven on ``ring_out_data`` after edge *n* + 1 and sampled by the next copy at its edge *n* + 2.

A run is a sequence of consecutive valid words. A frame is a run of exactly eight words:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Word
     - Field
     - Meaning
   * - 0
     - hop count
     - 0 to 253 address one node, 254 is spent, 255 is a broadcast
   * - 1
     - command
     - see the command table
   * - 2
     - address high
     - register address bits 15:8
   * - 3
     - address low
     - register address bits 7:0
   * - 4 to 7
     - data
     - data bits 31:24, 23:16, 15:8 and 7:0

Frames are separated by at least one idle word (``ring_in_valid`` low). A run of any other length is forwarded but never executed.

Hop counts
~~~~~~~~~~

The first word of every run is a hop count, and the node rewrites it as it forwards it:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Received
     - Forwarded
     - The node
   * - 0
     - 254
     - executes the frame
   * - 1 to 253
     - received minus 1
     - forwards only
   * - 254
     - 254
     - forwards only
   * - 255
     - 255
     - executes the frame

A frame that returns from the end of a chain with a count below 254 found no node.

Execution
~~~~~~~~~

A node collects each run in an assembly register and executes a frame when it samples the idle word after its eighth word. A run addressed to the node (hop count 0 or 255) with a length other than eight sets ``LENGTH`` and is not executed.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Command
     - Action
   * - 0x01
     - ``WRITE``
     - Writes data to the register or table word at the address.
   * - 0x02
     - ``READ``
     - Reads the register or table word at the address into the node's result copy and sets the fresh flag.
   * - 0x03
     - ``COMMIT``
     - Arms the swap of every shadow register set at the next start of frame.
   * - 0x04
     - ``CANCEL``
     - Withdraws an armed commit.
   * - 0x05
     - ``FETCH``
     - Returns the result copy in the frame itself (below). Executed only with hop count 0.
   * - 0x06
     - ``CLEAR``
     - Clears the status flags.

Any other command code sets ``ADDRESS``. ``WRITE``, ``READ``, ``COMMIT`` and ``CANCEL`` need the pixel domain, and the node passes them on through its request register. Such a frame is refused, with a flag, when the pixel domain is in reset (``RESET``) or when the request register is still busy with an earlier frame (``BUSY``). A frame refused for both reasons sets ``RESET`` alone. The request takes at most seven ring clocks from execution to idle, so frames every nine ring clocks are never refused as busy.

``FETCH`` is answered as the frame passes. When the node samples the command word 0x05 of a run that has hop count 0, it takes a snapshot of its fresh flag, status and result copy, and replaces words 2 to 7 as it forwards them:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Forwarded value
   * - 2
     - bit 0 is the fresh flag, bits 7:1 are 0
   * - 3
     - the status register
   * - 4 to 7
     - the result copy, most significant byte first

The node learns a run's length only at its end. Words 2 to 7 of such a run are replaced whatever its length, and only an executed ``FETCH`` frame clears the fresh flag. When the ``FETCH`` frame is executed, the fresh flag is cleared unless a successful ``READ`` filled the result copy after the snapshot. A ``FETCH`` with hop count 255 is forwarded unchanged and does nothing. A ``READ`` and its ``FETCH`` are two frames, and the host may place other frames between them. A successful ``READ`` fills the result copy four ring clocks after it is executed, and a snapshot taken at that edge or later holds it, so a ``FETCH`` returns the ``READ``'s result when at least three idle words lie between the two frames. A ``FETCH`` that comes sooner returns the earlier result copy and fresh flag. The result copy holds the last successful ``READ``, whatever writes came after it. A ``READ`` that is refused, at the node or in the pixel domain, leaves the result copy and the fresh flag as they were.

Status register
~~~~~~~~~~~~~~~

Each flag is set by a refusal and stays set until a ``CLEAR`` frame or a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 8 15 77

   * - Bit
     - Flag
     - Set when
   * - 0
     - ``BLANKING``
     - A table write or read is refused outside vertical blanking.
   * - 1
     - ``PENDING``
     - A shadow write is refused while a commit is pending, or a ``CANCEL`` comes after the swap has started.
   * - 2
     - ``RESET``
     - A frame needing the pixel domain is refused during a pixel reset, or an outstanding request is abandoned by one.
   * - 3
     - ``BUSY``
     - A frame needing the pixel domain is refused while the request register is busy and the pixel domain is not in reset.
   * - 4
     - ``LENGTH``
     - A run addressed to the node has a length other than eight.
   * - 5
     - ``ADDRESS``
     - The command code is unknown, or no register answers to the address.
   * - 7:6
     -
     - 0

Request handshake
~~~~~~~~~~~~~~~~~

The request register (operation, address and data) crosses to the pixel domain under a four-phase handshake. The node raises the request after loading the register, and the register stays unchanged until the handshake is idle again. The pixel side (``icc_config``) sees the request through a two-flop synchronizer, executes it once, and raises the acknowledge with an outcome and 32 bits of read data, which stay stable while the acknowledge is high. The node samples the acknowledge through a two-flop synchronizer, takes the outcome and data, and drops the request. The pixel side then drops the acknowledge. The handshake is idle when the node has sampled the acknowledge low. The outcomes are ``OK``, ``BLANKING``, ``PENDING`` and ``ADDRESS``, and each refusal sets the status flag of that name.

Register map
------------

Addresses are 16 bits. Every coefficient register has a shadow copy, which ``WRITE`` and ``READ`` reach, and an active copy, which the pixels use. A ``COMMIT`` copies every shadow register to its active copy at the next start of frame. ``STATUS`` and ``BLANK_CLOCKS`` act at once and have no shadow copy. An address with no register answers ``ADDRESS``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 12 42

   * - Address
     - Register
     - Bits
     - Reset
     - Content
   * - 0x0000
     - ``STATUS``
     - 4
     - 0
     - Read only. Bit 0 commit pending, bit 1 linearize in blanking, bit 2 log encode in blanking, bit 3 re-encode in blanking. A write answers ``ADDRESS``.
   * - 0x0001
     - ``BLANK_CLOCKS``
     - 16
     - 0xffff
     - Clocks without a valid pixel after which a table stage is in vertical blanking
   * - 0x0004
     - ``CLAMP_LOW``
     - 12
     - 0
     - Release 1.1. Lowest output code. Every output code below it leaves as ``CLAMP_LOW``.
   * - 0x0005
     - ``CLAMP_HIGH``
     - 12
     - 0xfff
     - Release 1.1. Highest output code. Every output code above it leaves as ``CLAMP_HIGH``. When ``CLAMP_LOW`` is above ``CLAMP_HIGH``, every code leaves as ``CLAMP_HIGH``.
   * - 0x0010 + c
     - ``GAIN[c]``
     - 16
     - 0x3c00
     - Binary16 gain of component c (0 R, 1 G, 2 B)
   * - 0x0020 + 3r + k
     - ``MATRIX[r][k]``
     - 16
     - 0x3c00 if r = k, else 0
     - Binary16 coefficient of input k in output r
   * - 0x0030 + c
     - ``GRADE_SLOPE[c]``
     - 12
     - 0x400
     - Unsigned slope, 10 fraction bits
   * - 0x0034 + c
     - ``GRADE_OFFSET[c]``
     - 12
     - 0
     - Signed offset in units of 16 codes
   * - 0x0038
     - ``GRADE_SATURATION``
     - 12
     - 0x400
     - Unsigned saturation, 10 fraction bits
   * - 0x0040 + 4i
     - ``HUE_CENTER[i]``
     - 11
     - 0
     - Center of vector i in hue steps
   * - 0x0041 + 4i
     - ``HUE_WIDTH[i]``
     - 8
     - 0
     - Width of vector i in hue steps
   * - 0x0042 + 4i
     - ``HUE_SOFTNESS[i]``
     - 8
     - 0
     - Fall of key i per hue step, in quarters
   * - 0x0043 + 4i
     - ``HUE_OFFSET[i]``
     - 24
     - 0
     - Signed 8-bit offsets of vector i: R in bits 7:0, G in 15:8, B in 23:16
   * - 0x1000 + 256t + e
     - ``TABLE[t][e]``
     - 32
     - none
     - Entry e of table t = 3s + c, stage s (0 linearize, 1 log encode, 2 re-encode), component c

Hue vectors exist for i from 0 to ``HUE_VECTORS`` - 1 (4 in this build). ``CLAMP_LOW`` and ``CLAMP_HIGH`` exist from release 1.1 on, and answer exactly at 0x0004 and 0x0005. In release 1.0, 0x0004 and 0x0005 have no register and answer ``ADDRESS``. The clamp bounds are coefficient registers like the others: a ``WRITE`` and a ``READ`` reach the shadow copy, a write is refused with ``PENDING`` while a commit is pending, a ``READ`` returns the shadow copy in bits 11:0 with bits 31:12 zero, and a pixel reset sets the shadow, active and staged copies (Commit) to 0 and 0xfff. Registers are written from the low bits of the data field, and the other bits are ignored and read as 0. Table words are 32 bits. Each table word holds its base in bits 15:0 and its slope in bits 31:16.

Commit
~~~~~~

A ``COMMIT`` arms the swap. The next pixel accepted with ``s_axis_tuser`` set carries the swap down the pipeline, and each unit changes to its new active set exactly at that pixel, so every pixel of the old frame uses the old set and every pixel of the new frame the new one. The commit is pending from the ``COMMIT`` until the swap has left qualify, the last unit whose coefficients need no staged copy, 41 clocks after the start-of-frame pixel is accepted. While it is pending, a write to any address below 0x1000 other than ``STATUS`` and ``BLANK_CLOCKS`` is refused with ``PENDING``, whether or not a register answers there, because ``icc_config`` refuses it before any unit decodes it. A write to ``STATUS`` answers ``ADDRESS`` at any time. ``READ``, table writes and ``BLANK_CLOCKS`` writes are allowed. A second ``COMMIT`` while one is pending is accepted and changes nothing. A ``COMMIT`` or ``CANCEL`` executed in the clock in which a start-of-frame pixel is accepted acts as if it came after that pixel. A ``CANCEL`` withdraws an armed commit that has not started; after the start-of-frame pixel has been accepted it is refused with ``PENDING`` and the swap completes. A ``CANCEL`` with nothing pending is accepted and changes nothing. Bit 0 of ``STATUS`` shows a pending commit.

The clamp bounds (release 1.1) act in re-encode's output register, four clocks after the swap has left qualify, so they reach their active copy through a staged copy of their own. The staged copy is loaded from the shadow copy at the edge at which the swap enters re-encode, the edge that ends the pending window. The pending window therefore still ends 41 clocks after the start-of-frame pixel is accepted, and a write accepted after it ends changes only the shadow copy, for the next commit.

Tables and blanking
~~~~~~~~~~~~~~~~~~~

The nine tables are single-port SRAMs. A table stage (linearize, log encode or re-encode) executes a table ``WRITE`` or ``READ`` only in vertical blanking, which it decides for itself from the pixels that reach its SRAM address register. It counts the clocks without a valid pixel there. The count is 0 in the first clock without a valid pixel there and grows by one in each further such clock, up to 65535. The stage is in blanking in a clock when no valid pixel is at its address register and the count is at least ``BLANK_CLOCKS``. A valid pixel ends blanking at once.

After a pixel reset the count is 0 and ``BLANK_CLOCKS`` is 65535, so a stage is not in blanking until 65535 clocks without a valid pixel have passed (55 us). This keeps a table from being written in the active picture when a reset ends in a horizontal gap. An input with no source becomes writable after that time, or sooner once ``BLANK_CLOCKS`` is written.

A table access takes the SRAM port in one clock. When a valid pixel reaches the address register in the same clock, the pixel reads the SRAM and the access is refused with ``BLANKING``. An access never delays a pixel.

A whole reload of the nine tables is 2304 frames, which take 207 us at nine ring clocks a frame. That fits the 333 us of vertical blanking at 4K120 (90 lines of 4400 clocks) with one line of ``BLANK_CLOCKS``.
