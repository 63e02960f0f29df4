Release 2.1.1
=============

Commit ``43b7edc`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` built the block from its RTL to GDS, wrote the hand-off views, built
the placed netlist and the SDF files, ran the whole sign-off with the release bars and ran every own check. The
run took 48 min 2 s on 8 threads for the flow and ``-j 8`` for sign-off, and make ended with status 0. The
routed DEF came out equal to that of ``layout_11`` and ``release_5`` (checksum
``393f9e70f1cb7aec816f4d3d6f48641e``), so 2.1.1 delivers the 2.1 database.

Sign-off
--------

::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  slack        108 of 108 items passed, 462 s
    PASS  bench        17 of 17 items passed, 864 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1181 s
    PASS  equiv        6 of 6 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 1218 s
    PASS  faults       15 of 15 items passed, 270 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

The bench and the gate-level runs include the new reset rounds and the ``in_ready`` check. The fifteen faults
are the fourteen of 2.1 and ``ready_bubble_after_cell``. Setup +74.6 ps (full, SS), +340.7 ps (reduced),
+611.4 ps (shift and capture), hold +11.99 ps at FF in every mode, static drop 0.18%, as in ``sign_9``.

Own checks
----------

::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 324.7 ps, skew 26.8 ps
    clock_report: reduced clk_core from clk_core, 11367 sinks, insertion 330.2 ps, skew 26.8 ps
    clock_report: capture clk_ctl from clk_scan, 213 sinks, insertion 315.1 ps, skew 18.0 ps
    FIGURE clock_stage_pin_to_mux_buffer_ps 116.3
    FIGURE clock_stage_root_gate_ps 61.1
    FIGURE clock_stage_trunk_ps 102.8
    FIGURE clock_stage_register_gate_ps 44.5
    PASS gated flops 98.67% (at least 95.0%)
    PASS SLVT cells 5.03% (at most 32.0%)
    PASS 12719 scan enable pins on scan_en
    PASS idle power 4.84% of full load (at most 15.0%)
    FIGURE capture_unknown_listed 422
    FIGURE capture_unknown_zero_delay 0
    FIGURE capture_bits_SS 92400
    FIGURE capture_unlisted_unknown_SS 0
    FIGURE capture_mismatches_SS 0
    FIGURE capture_mismatches_FF 0
    scan_capture: PASS
    scan shift: 8 chains of 1,444 (1,442 in the last), PASS
    mode_switch: PASS (488.28 ps, 7.23 cycles), powerup_a to powerup_d, reset_switch and shift_entry: PASS
    mode_switch_netlist SS: PASS (488.27 ps, 7.25 cycles), FF: PASS (488.23 ps, 7.25 cycles)
    reset_x: PASS

Every figure equals that of ``layout_11`` and its own checks, apart from scan capture, which equals
``capture_3``. ``make ci`` passed on a clean clone of the same commit with an empty home folder in 6 min.

After the release run, commit ``4739ee9`` gave the capture mask list a comment line that names its generator,
which the capture check skips, and a make target that writes the list again. On that commit ``make
scan-capture`` on this run's build passed with the same figures (0 unknown bits, 0 mismatches in 92,400 bits at
SS and FF), and ``make ci`` passed on a clean clone with an empty home folder in 7.8 min.
