Netlist checks of 2.4
=====================

Run ``bist_3`` ran the gate-level checks of the routed 2.4 netlist (run ``metal_2``, DEF ``5aa51f1f...``) with
its SDF at SS and FF, at most two simulations of two threads at a time, one seed and one phase of clk_red. The
self-test bench now also reads REVISION and CREDIT[0] to [3] after the power-up.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - check
     - 2.3 (``metal_1``, ``bist_2``)
     - 2.4
     - time
   * - ``make mbist-netlist``, SS and FF, full and reduced, four fault cases
     - 16 of 16
     - 16 of 16, 5,130 cycles, no timing violation from the start write on
     - 24 min
   * - REVISION and CREDIT[0] to [3] after power-up
     - not read
     - 0x00000001 and 4 in all 16 runs
     -
   * - shortest clk_core pulse at the mux, SS and FF
     - 488.28 and 488.15 ps
     - 488.27 and 488.15 ps
     - 80 s
   * - mode switch, SS and FF
     - 7.25 cycles
     - 7.25 cycles
     -
   * - scan capture, SS and FF
     - 0 unknown, 0 mismatch in 93,104 bits
     - 0 unknown, 0 mismatch in 93,104 bits, no timing violation
     - 712 and 893 s
   * - scan shift
     - 8 of 8 chains
     - 8 of 8 chains
     - 55 s
   * - ``scan_en`` fan-out
     - 12,804 of 12,804
     - 12,804 of 12,804
     - 11 s

The REVISION read was seen to fail on a bad input twice: a copy of the bench that expected 0x00000002 on the
2.4 netlist stopped with ``REVISION 0x00000001 after power-up, not 0x00000002``, and the 2.3 netlist (with the
2.4 SDF, since 2.3's own SDF is not built in this folder) failed with ``REVISION 0x00000000 after power-up, not
0x00000001``. The request bench check (the request is taken at the edge where ``s_axi_bvalid`` rises) passed in
all 16 runs, so the spare flop ``start_delayed`` does not delay a written request.

The new spare flops stay out of every scan flop's D in capture. A copy of the capture bench without delays that
forced ``start_delayed`` and ``ctl_wait`` unknown from the rise of ``test_mode`` unloaded the same 93,104 bits
as the normal run with none unknown, while forcing the next state of ``load_pending`` instead gave exactly one
unknown bit, at that flop.

The CREDIT reads cannot tell 2.4 from 2.3 here, because this bench releases the core and control resets 16
cycles after ``clk_rst_n``; the power-up checks cover the release of the three together (``runs/metal_2.rst``).
The shortest clk_core pulse at SS leaves 0.27 ps above the 488 ps target.
