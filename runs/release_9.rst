Release 2.2
===========

Commit ``338b9ef`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` built the block from its RTL to GDS, wrote the hand-off views, built the
placed netlist and the SDF files, ran the whole sign-off with the release bars and ran every own check. It took
68 minutes on 8 threads for the flow and ``-j 8`` for sign-off, and make ended with status 0. The commit differs
from ``f86fc0c`` (``release_8``) in documents and run records only, and the routed DEF came out equal to that of
``layout_12``, ``release_7`` and ``release_8`` (checksum ``498d60960b1fed3456a30a6fdb1e4963``). It is the release
run of 2.2.

Sign-off
--------

::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  crossings    14 of 14 items passed, 351 s
    PASS  faults       15 of 15 items passed, 359 s
    PASS  slack        108 of 108 items passed, 700 s
    PASS  bench        17 of 17 items passed, 941 s
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  gatesim      24 of 24 items passed, 1795 s
    PASS  ir           2 of 2 items passed, 1828 s
    PASS  mutants      2 of 2 items passed, 1840 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

Setup +57.6 ps (full, SS), +341.2 ps (reduced), +632.5 ps (shift and capture), hold +12.03 ps at FF in every mode,
static drop 0.16%, as in ``sign_10``. Coverage was 99.555% of lines and 98.621% of branches, and the benches
caught 30 of 30 mutants and 20 of 20 in control logic. The fifteen faults are those of 2.1.1, with the capture
check's fault now failing on the check without a mask list.

Own checks
----------

::

    clock_report: full clk_core from clk_core, 11456 sinks, insertion 321.2 ps, earliest 294.4 ps, skew 26.7 ps
    clock_check: full PASS, reduced PASS, shift PASS, capture PASS
    PASS gated flops 98.66% (at least 95.0%)
    PASS SLVT cells 3.74% (at most 32.0%)
    PASS 12804 scan enable pins on scan_en
    PASS idle power 5.34% of full load (at most 15.0%)
    FIGURE capture_bits_SS 93104
    FIGURE capture_mismatches_SS 0
    FIGURE capture_unknown_SS 0
    scan_capture: PASS
    mode_switch: PASS (488.28 ps, 7.23 cycles), powerup_a to powerup_d, reset_switch and shift_entry: PASS
    mode_switch_netlist SS: PASS (488.28 ps, 7.25 cycles), FF: PASS (488.15 ps, 7.25 cycles), powerup_a to powerup_d: PASS
    mbist_netlist SS full: PASS, run 5130 cycles (5.010 us), done read 5140 cycles after the write response, 181 s
    mbist_netlist SS reduced: PASS, run 5130 cycles (8.350 us), done read 5140 cycles after the write response, 182 s
    mbist_netlist FF full: PASS, run 5130 cycles (5.010 us), done read 5140 cycles after the write response, 189 s
    mbist_netlist FF reduced: PASS, run 5130 cycles (8.350 us), done read 5140 cycles after the write response, 190 s
    reset_x: PASS

Every figure equals that of ``layout_12``, ``sign_10`` and ``release_8``. The disk held about 70 GB free at the
start, after the build folders of earlier releases had been deleted (``release_8``).
