Release 2.2, first run
======================

Commit ``5796627`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` built the block from its RTL to GDS, wrote the hand-off views, built the
placed netlist and the SDF files, ran the whole sign-off with the release bars and ran every own check. It took
77 minutes. The routed DEF came out equal to that of ``layout_12`` (checksum ``498d60960b1fed3456a30a6fdb1e4963``).

Sign-off passed::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  crossings    14 of 14 items passed, 413 s
    PASS  coverage     3 of 3 items passed, 460 s
    PASS  slack        108 of 108 items passed, 553 s
    PASS  bench        17 of 17 items passed, 554 s
    PASS  drc          3 of 3 items passed, 1998 s
    PASS  gatesim      24 of 24 items passed, 2007 s
    PASS  mutants      2 of 2 items passed, 2060 s
    PASS  faults       15 of 15 items passed, 375 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

Coverage was 99.555% of lines and 98.621% of branches, and the benches caught 30 of 30 mutants and 20 of 20 in
control logic. Every own check passed but one, so make ended with status 2 and the run does not sign 2.2 off.
The mode switch on the routed netlist failed at SS and FF::

    timing violation: $hold mode_switch_netlist_tb.dut.u_clk.u_mbist_reset.second_stage$_DFF_P_ at 1397504.1 ps, ...
    mode_switch_netlist SS: FAIL (timing violations outside the synchronizers and enable clears, ...)
    ERROR: .../mode_switch_netlist_tb.sv:268: clk_core leaf 1042 unknown at 55694.2 ps
    mode_switch_netlist SS powerup_d: FAIL (simulator exit 1, ...)

Two causes, both in the bench:

* The self-test's own reset synchronizer (``u_clk.u_mbist_reset``) is a reset synchronizer like the core's, whose
  second stage may see its first stage cleared at any time by the raw reset. The bench counts the setup and hold
  checks of the other reset synchronizers' second stages apart for that reason, but its list did not name the new
  one.
* In the power-up case the bench writes a drawn state into every flop while ``clk_rst_n`` holds the reset
  synchronizers' first stages cleared. The simulator keeps a value written against a held asynchronous clear,
  which silicon never does. With seed 24 the self-test synchronizer's first stage kept a one, so the controller
  never saw its reset. A value trace of ``powerup_d`` showed that first stage at one from time zero against its
  held clear, and the record's valid flag (``u_mbist.record_valid``) unknown from 9.3 ns on, which then held the
  record's clock unknown. The step in the cell models that made the flag unknown was not traced further. The 2.1 bench wrote the same states into the core and control synchronizers, and their logic,
  which has no such gated loop, hid it.

The bench now writes each reset synchronizer's first stage in its cleared state and counts the new second stage
with the others (commit ``f86fc0c``). On this database ``make mode-switch-netlist`` then passed at SS and FF with
all four power-up states: shortest clk_core pulse 488.28 ps at SS and 488.15 ps at FF, switches within 7.25
cycles of the slower clock, and no timing violation outside the synchronizers and the enable clears. The release
was run again from a clean clone of that commit (``release_8``).

The other own checks passed on this run: the clock check (clk_core 321.2 ps and skew 26.7 ps in full mode), the
gating share (98.66%), SLVT (3.74%), scan shift, the ``scan_en`` fan-out (12,804 pins), idle power (5.34%), scan
capture (0 unknown bits and 0 mismatches in 93,104 bits at SS and FF), the mode switch without delays (488.28 ps,
7.23 cycles), the self-test on the netlist (four runs of 5,130 cycles) and the four-state reset simulation.
