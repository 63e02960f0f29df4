Release run of 2.6
==================

Commit ``f759397`` was cloned into an empty folder, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release JOBS=8 THREADS=8`` built the block from its RTL, wrote the hand-off views and ran the
whole sign-off with the release bars, then every own check. The commit holds the 2.6 RTL (the walk's stop as the
queue's next head, cells handed back every 16 cells, REVISION 3), its layout (run ``layout_14``), the testbench
cases of the review of the 2.6 walk, and ``make feed-rate`` with its twelve cases (run ``feed_3``). The routed DEF
came out equal to that of the working run (``4290571a4518b4254b684975ac10bcbf``). Make ended with status 2 after
5,988 s, because three own checks failed, all of them power-up checks, which ``signoff/pending`` lists. ``make
ci`` passed on the same commit from a clean clone with an empty HOME in 9.4 minutes (``ci_32``).

Sign-off
--------

::

    PASS  slack        108 of 108 items passed, 447 s
    PASS  bench        17 of 17 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1603 s
    PASS  mutants      2 of 2 items passed, 1936 s
    PASS  gatesim      24 of 24 items passed, 2016 s
    PASS  faults       15 of 15 items passed, 323 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

Setup +49.0 ps (full, SS), +340.5 ps (reduced, SS), +2,902 ps (capture, SS) and +3,776 ps (shift, SS), hold
+12.03 ps at FF, 51,428 synthesized cells, 56,786 placed, power 66.58 mW, static IR drop 0.17%, 1,013 cycles a
codeword in the workload run. Sign-off's draw of mutants has no survivor; two are judged equivalent.

Own checks
----------

::

    PASS gated flops 98.58% (at least 95.0%)
    PASS SLVT cells 4.70% (at most 32.0%)
    PASS 12124 scan enable pins on scan_en
    PASS idle power 6.73% of full load (at most 15.0%)
    clock_check: full PASS, reduced PASS, shift PASS, capture PASS    (clk_core 322.9 ps, skew 22.3 ps, full)
    scan_capture: PASS                    (0 mismatches, 0 unknown in 88,240 bits at SS and FF)
    PASS  mutants      14 of 14 / 12 of 12 / 16 of 16   (the three review draws)
    mode_switch: PASS
    mode_switch_netlist SS: PASS, FF: PASS
    mbist_netlist: PASS                    (REVISION 0x00000003 after power-up)
    reset_x: PASS
    powerup_netlist: FAIL (79 of 432 runs)                   make powerup-netlist, listed miss
    powerup_netlist: FAIL (5 of 432 runs)                    make powerup-order, listed miss
    powerup_x: FAIL                                          15 unknown values in each mode, listed miss
    feed_rate: PASS

Against 2.5 (``release_14``) idle power rose from 5.66% to 6.73% of full load and the SLVT share from 4.16% to
4.70%; both stay far inside their limits, and the cause was not looked into.

``make powerup-order`` passed 432 of 432 runs on 2.5. On 2.6 five runs (FF full and reduced seeds 4 and 10, SS
full seed 24) pass every functional check and fail on one timing check each::

    timing violation: $setup powerup_tb.dut.u_clk.full_stop_seen$_DFF_P_ at 4891.9 ps, ...
    powerup: release at 38162.9 ps, phase 0.350 of clk_full and 0.550 of clk_red, clk_red from 2274.2 ps
    timing violation: $hold powerup_tb.dut.u_clk.red_stop_seen$_DFF_P_ at 7858.5 ps, ...

The violations come 2.9 to 7.9 ns after power-up, while ``clk_rst_n`` is low and the legs still run from their
drawn power-up state, about 30 ns before the release. The stop notices are read without synchronizers because in
operation they change only while their own leg drives clk_core or while clk_core is stopped, which a drawn
power-up state does not ensure. The same five runs account for the rise of ``make powerup-netlist`` from 74 to 79
failing runs. The check's summary exempts such early violations only for the reset synchronizers' second stages
and the legs' enable flops, and it words every counted one as after the release. The check was left as it is,
and the runs stand as a listed miss. The three review draws of mutants keep the survivors that the README lists.
By the project's bar 2.6 is not signed off, and 2.3 remains the signed-off release.
