Release 2.0
===========

Commit ``4aef534`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release JOBS=10`` built the block from its RTL to GDS, wrote the hand-off views,
ran the whole sign-off with the release bars and ran every own check. The run took 38 min 15 s on 8 threads for
the flow and ``-j 10`` for sign-off, and make ended with status 0. The synthesized netlist and the routed DEF
came out equal to those of ``layout_6`` (DEF checksum ``01ffcba4a25aa1f021a384814097e3f0``).

Sign-off
--------

::

    PASS  rebuilt      11 of 11 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        81 of 81 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

The ten faults are the eight of 1.x, among them the release-only gate inverted in the synthesized netlist, and
the two of the mux proof. Setup +74.2 ps (full, SS), hold +10.85 ps (shift, FF), static drop 0.23%, as in
``sign_6``.

Own checks
----------

::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 317.4 ps, skew 31.9 ps
    clock_report: reduced clk_core from clk_core, 11367 sinks, insertion 320.3 ps, skew 31.9 ps
    clock_report: shift clk_core from clk_scan, 11367 sinks, insertion 317.8 ps, skew 31.9 ps
    clock_report: shift clk_ctl from clk_scan, 213 sinks, insertion 312.6 ps, skew 13.6 ps
    PASS gated flops 98.67% (at least 95.0%)
    PASS SLVT cells 5.04% (at most 32.0%)
    PASS idle power 4.99% of full load (at most 15.0%)
    mode_switch: PASS (488.28 ps, 7.23 cycles), powerup_a to powerup_d: PASS
    mode_switch reset_switch_211, reset_switch_754, reset_switch_1296: PASS
    mode_switch shift_entry: PASS, and its negative case failed as it must
    mode_switch_netlist SS: PASS (488.27 ps, 7.25 cycles), powerup_a to powerup_d: PASS
    mode_switch_netlist FF: PASS (488.22 ps, 7.25 cycles), powerup_a to powerup_d: PASS
    reset_x: PASS

Every figure equals that of ``layout_6``. The netlist run at SS again counted one short pulse on a lock clear
at power-up, apart from its verdict.

What was not run here: ``make ci``, the test command. It passed in 8 min on a clean clone of commit ``5f07cd1``
with an empty HOME, before the hold ECO's aim and the documents changed; its steps end at placement and do not
reach the ECO.
