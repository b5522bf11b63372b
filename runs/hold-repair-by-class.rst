Hold repair by class
====================

Run R3 inserted 7,084 hold buffers after the clock tree, about 9% of its routed cells. Its database after the tree
(before repair) was timed again with the flow's constraints (``func`` with ``scan_en`` and ``test_mode`` free, so
that the scan paths of ``shift`` are timed too) at both corners, with the placement estimate that the repair uses.
Each endpoint under the 15 ps repair margin was sorted by the pin it ends on.

.. list-table::
   :header-rows: 1

   * - Class (endpoint pin)
     - Under 15 ps, FF
     - of which under 0
     - of which 10 to 15 ps
     - Under 15 ps, SS
   * - Scan input (SI), the shift path from the previous flip-flop of the chain
     - 3,265
     - 884
     - 1,384
     - 713
   * - Data input (D)
     - 960
     - 255
     - 412
     - 178
   * - SRAM inputs (address, write data, enables)
     - 362
     - 332
     - 3
     - 125
   * - Output ports
     - 9
     - 5
     - 1
     - 0

Two causes stand out. First, most scan and data endpoints met hold and were repaired only for the margin: 1,796
endpoints sat between 10 and 15 ps. A scan hop from a flip-flop to its neighbour has little delay (clock to QN,
a short wire and the SDFH's 5.4 ps SI hold time against 10 ps of uncertainty), so its slack follows the skew between
the two registers' leaf nets. Second, the repair used only BUFx2, because the platform's dont-use list bars every
``*xp*`` cell and with it the HB delay cells, so an endpoint took 1.55 buffers on average.

R3's routed hold was 7.1 ps at worst with the 15 ps margin. Of the endpoints estimated under 20 ps after the tree,
none lost more than 12.0 ps by routing and five lost more than 8 ps, most of them SRAM inputs. The SRAM inputs need
their buffers in any case (the model's hold requirement), as do the ring inputs, whose budget counts from the clock
pin while the ring tree adds about 150 ps.

Fix
---

The hold margin is now 10 ps, and hold repair, and only hold repair, may use the HB delay cells (``repair_hold`` in
flow/open.tcl frees them around ``repair_timing -hold`` at the tree, at global routing and in the ECO stage). The
repair picks HB4xp67, one of which covers what took a chain of BUFx2. The chain order within a strip was not changed.
Ordering a strip by leaf net, or by arrival, needs the tree before stitching, and was not tried. A few endpoints may
now fall a few picoseconds short after routing, which the ECO stage repairs on the routed database.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Run R3 (15 ps, BUFx2)
     - Run P5 (10 ps, HB cells)
     - Run R5 (10 ps, HB cells)
   * - Endpoints under the margin after the tree
     - 4,581
     - 2,875
     - 3,026
   * - Cells inserted after the tree
     - 7,084 BUFx2 (516 um2)
     - 2,726 HB4xp67 and 22 BUFx2 (280 um2)
     - 2,783
   * - Hold cells in the routed database
     - 7,565 BUFx2 (551 um2)
     - not routed
     - 3,055 HB4xp67 and 42 BUFx2 (315 um2)
   * - Routed hold WNS (sign-off)
     - +7.1 ps (FF)
     - not routed
     - +3.6 ps (FF)

The repair's own lines after the tree, in run R3 and in run R5:

.. code-block:: text

   R3  [INFO RSZ-0046] Found 4581 endpoints with hold violations.
   R3  [INFO RSZ-0032] Inserted 7084 hold buffers.
   R5  [INFO RSZ-0046] Found 3026 endpoints with hold violations.
   R5  [INFO RSZ-0032] Inserted 2783 hold buffers.

Run P5 is the development build of commit 7d744b8 on the new outline, before the RTL change, taken to global
routing. Run R5 is the clean run of clean-make-signoff.rst. The routed hold cells fell by 4,468 and their area by
236 um2, and no endpoint fell short after routing, so the ECO stage had nothing to repair.
