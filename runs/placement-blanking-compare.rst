Placement with a registered blanking comparison
===============================================

Run P4 placed the RTL of commit 82e2ad2. The RTL of commit 67d08b0, placed by the same flow at -56.9 ps, had its twenty worst endpoints on
the SRAM enables of the three table stages. Each began at the ``blank_clocks`` register in ``icc_config`` and passed a
16-stage carry chain, the comparison of the idle count with ``blank_clocks``, before the write enable::

    u_config.blank_clocks[0]$_SDFFE_PN1P_/QN (SDFHx1_ASAP7_75t_L)      64.9
    _088638_/Y (MAJx2_ASAP7_75t_L)  ... 15 more MAJx2 stages ...        650.0
    place6295/Y (BUFx6f_ASAP7_75t_L)                                   808.5
    u_reencode.u_port.g_sram[1].u_sram.u_macro/we_in (fakeram7_256x32) 823.6  required 766.8  slack -56.9

The SRAM's 50 ps setup and its distance from ``icc_config`` leave no room for that chain in the clock of the access.
``icc_table_port`` now compares the next idle count with ``blank_clocks`` one clock earlier and keeps the result in a
register, so the enable sees one register and two gates. ``blank_clocks`` changes only when a request executes, and
the next table request needs a whole handshake, so the result is the same in every clock. The unit benches of the
three table stages and the top-level bench pass unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 67d08b0
     - P4
   * - Worst setup slack
     - -56.9 ps
     - -16.5 ps
   * - Total negative slack
     - -1,570.2 ps
     - -197.3 ps
   * - Failing endpoints
     - 138
     - 25
   * - Worst hold slack (ideal clocks)
     - 6.5 ps
     - 7.0 ps
   * - Cells placed (taps included)
     - not kept
     - 67,265

The worst endpoints in P4 are the gain unit's rounded results (-16.5 ps), as in P3. Slew above the library's 320 ps
limit remains on the D pins of some linearize registers, for the repair after the clock tree.
