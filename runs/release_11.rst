Release 2.3
===========

Commit ``5df61dd`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` built the block from its RTL: the 2.2 base layers from the RTL with
``CWB_BASE_2_2``, the metal-only fix on them, the hand-off views, the whole RTL's synthesis, the placed netlist and
the SDF files, then the whole sign-off with the release bars, then the own checks. The commit differs from
``6794a42`` (``release_10``) in the make target, documents and run records only. The base's routed DEF came out
equal to 2.2's (``498d60960b1fed3456a30a6fdb1e4963``) and the fixed DEF equal to ``metal_1``'s
(``d794dc6861c268971f839c3235f7ad7b``). The build and sign-off took 55 minutes on 8 threads and ``-j 8``, and the own checks 35 more.

Sign-off
--------

::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  frozen       4 of 4 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  bench        17 of 17 items passed, 521 s
    PASS  slack        108 of 108 items passed, 708 s
    PASS  rtl          6 of 6 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 2078 s
    PASS  mutants      2 of 2 items passed, 2166 s
    PASS  gatesim      24 of 24 items passed, 2211 s
    PASS  faults       15 of 15 items passed, 275 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 32 passed; not applicable: antenna, levels

Against ``release_9`` (2.2) the frozen check now applies and passes, holding the base layers, pins, pin order
and outline of the base database. Setup +57.6 ps (full, SS), +341.2 ps (reduced), +632.5 ps (shift and capture),
hold +12.03 ps at FF in every mode, static drop 0.16%, power 66.88 mW, synthesized cells 53,365 (the whole RTL),
as in ``metal_1``.

Own checks
----------

make then ran every own check on the fixed block. The slowest of them were also started by hand in the same
clone while sign-off ran, on the same built files, and passed there first::

    mbist_netlist SS full banks: PASS, MBIST_STATUS 0x00240006 MBIST_FAIL 0x8212115a, run 5130 cycles (5.010 us), done read 5140 cycles after the write response, 214 s
    mbist_netlist FF reduced single: PASS, MBIST_STATUS 0x00080006 MBIST_FAIL 0x80233221, run 5130 cycles (8.350 us), done read 5140 cycles after the write response, 169 s
    mbist_netlist: PASS                    (16 of 16, no timing-check violation from the start write on)
    mode_switch_netlist SS: PASS
    mode_switch_netlist FF: PASS           (and powerup_a to powerup_d at SS and FF)
    layer_diff: changed M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing V5 drawing M6 drawing V6 drawing M7 drawing
    PASS  mutants      14 of 14 items passed   (review draw; survivor 18, taken as equivalent in shared_1)

In make's own run after sign-off::

    PASS gated flops 98.66% (at least 95.0%)
    PASS SLVT cells 3.74% (at most 32.0%)
    PASS 12804 scan enable pins on scan_en
    PASS idle power 5.34% of full load (at most 15.0%)
    clock_check: full PASS, reduced PASS, shift PASS, capture PASS
    scan_capture: PASS
    layer_diff: changed M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing V5 drawing M6 drawing V6 drawing M7 drawing
    PASS  mutants      14 of 14 items passed, 139 s
    mode_switch: PASS, powerup_a to powerup_d, reset_switch and shift_entry: PASS
    mode_switch_netlist SS: PASS, FF: PASS, powerup_a to powerup_d: PASS
    mbist_netlist: PASS                    (16 of 16)
    reset_x: PASS

Make ended with status 0 after 90 minutes in all, so release 2.3 is signed off by the project's rule. The figures
equal those of ``metal_1`` and ``bist_2``.
