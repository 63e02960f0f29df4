Release 2.1
===========

Commit ``9d97584`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release JOBS=10`` built the block from its RTL to GDS, wrote the hand-off views,
built the placed netlist and the SDF files, ran the whole sign-off with the release bars and ran every own
check. The run took 58 min 2 s on 8 threads for the flow and ``-j 10`` for sign-off, and make ended with status
0. The synthesized netlist and the routed DEF came out equal to those of ``layout_11`` (DEF checksum
``393f9e70f1cb7aec816f4d3d6f48641e``).

Sign-off
--------

::

    PASS  rebuilt      13 of 13 items passed
    PASS  lock         3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        108 of 108 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

The fourteen faults are the ten of 2.0, among them the release-only gate inverted in the synthesized netlist,
and the four of 2.1, among them the release-only late clock of the scan capture simulation. Setup +74.6 ps
(full, SS), hold +11.99 ps at FF in each of the four modes, static drop 0.18%, as in ``sign_9``. The rebuilt
check held the committed LEF, the six Liberty files, the four SDCs, the pin order and the spare map equal to
the ones that this run built.

Own checks
----------

::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 324.7 ps, skew 26.8 ps
    clock_report: reduced clk_core from clk_core, 11367 sinks, insertion 330.2 ps, skew 26.8 ps
    clock_report: shift clk_core from clk_scan, 11367 sinks, insertion 322.5 ps, skew 26.8 ps
    clock_report: capture clk_core from clk_scan, 11367 sinks, insertion 322.5 ps, skew 26.8 ps
    clock_report: capture clk_ctl from clk_scan, 213 sinks, insertion 315.1 ps, skew 18.0 ps
    PASS gated flops 98.67% (at least 95.0%)
    PASS SLVT cells 5.03% (at most 32.0%)
    PASS 12719 scan enable pins on scan_en
    PASS idle power 4.84% of full load (at most 15.0%)
    scan_capture: PASS (8 patterns, 0 mismatches in 92,343 bits at SS and FF, 57 unknown in all runs)
    scan shift: 8 chains of 1,444 (1,442 in the last), PASS
    mode_switch: PASS (488.28 ps, 7.23 cycles), powerup_a to powerup_d: PASS
    mode_switch reset_switch_211, reset_switch_754, reset_switch_1296: PASS
    mode_switch shift_entry: PASS, and its negative case failed as it must
    mode_switch_netlist SS: PASS (488.27 ps, 7.25 cycles), powerup_a to powerup_d: PASS
    mode_switch_netlist FF: PASS (488.23 ps, 7.25 cycles), powerup_a to powerup_d: PASS
    reset_x: PASS

Every figure equals that of ``layout_11`` and its own checks.
