Memory self-test on the routed netlist
======================================

Run ``bist_1`` is ``make mbist-netlist`` on the routed netlist of ``layout_12`` with its SDF, at SS with maximum
delays and at FF with minimum delays, each in full mode (clk_full at 1,024 MHz) and in reduced mode (clk_red at
614.4 MHz), four simulations side by side with one thread each. The bench brings the block up as the integration
notes say, writes MBIST_CONTROL over the control port, polls MBIST_STATUS until done and checks busy, done, fail,
refused and MBIST_FAIL, the run length and every timing check of the cell models from the start write on::

    mbist_netlist SS full: PASS, run 5130 cycles (5.010 us), done read 5140 cycles after the write response, 187 s
    mbist_netlist SS reduced: PASS, run 5130 cycles (8.350 us), done read 5140 cycles after the write response, 185 s
    mbist_netlist FF full: PASS, run 5130 cycles (5.010 us), done read 5140 cycles after the write response, 183 s
    mbist_netlist FF reduced: PASS, run 5130 cycles (8.350 us), done read 5140 cycles after the write response, 187 s

Each run took the request on the clk_core edge at which the write's ``s_axi_bvalid`` rose, held ``in_ready`` at 0
for 5,134 edges, and ended with MBIST_STATUS at 0x2 (done) and MBIST_FAIL at 0, so the at-speed claim holds on the
routed netlist at both corners, with the macros' typical-only views as the estimate they are. Before the start
write, at power-up, the cell models reported one to three timing violations on the clk_red leg's enable flop and
its run synchronizer's first stage, the power-up lock's known case; the bench exempts those before the write
only.

The same bench fails plainly on the 2.1 netlist, which has no self-test::

    ERROR: tests/mbist_netlist/mbist_netlist_tb.sv:335: MBIST_STATUS reads 0x00000000 after the start write, neither busy nor an outcome: no run

and it was seen to fail on a missing netlist or SDF, a time-out, a crash and an empty run list. Without delays
(``CORNERS=rtl``) it passes on the RTL.

The netlist runs use one start seed and one phase of clk_red, and only a fault-free run: a failing macro, a
refused request, resets and a clock switch during a run were run on the RTL alone, in the cases ``mbist_full``,
``mbist_reduced``, ``mbist_faults``, ``mbist_bits``, ``mbist_interlocks`` and ``test_mode`` (run ``memtest_1``). Those
cases also passed in sign-off's gate-level simulation of the synthesized and routed netlists without delays.
While writing its start state, the bench found that a value written into a flop whose asynchronous clear is
already held stays there, which set MBIST_STATUS to 0x18 after power-up; it now writes the start state with the
resets high and lowers them afterwards.
