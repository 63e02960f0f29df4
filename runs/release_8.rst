Release 2.2, second run
=======================

Commit ``f86fc0c``, which holds the mode-switch bench fix of ``release_7``, was cloned into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran as before. The routed DEF came out equal
to that of ``layout_12`` and ``release_7`` (checksum ``498d60960b1fed3456a30a6fdb1e4963``).

Sign-off passed every check but one, which could not run::

    PASS  slack        108 of 108 items passed, 1338 s
    PASS  gatesim      24 of 24 items passed, 2106 s
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  mutants      2 of 2 items passed, 2172 s
    ERROR faults       0 of 15 items passed, 62 s
            error clock_legs_overlap: the project could not be copied: [Errno 28] No space left on device: ...
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL cwb (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The faults check copies the project once for each fault, and the machine's disk, which still held the build
folders of six earlier releases, filled up. Those folders were deleted. ``signoff run --only faults`` on the same
build folder then passed 13 of 13, the two faults that are planted only at a release being left out, as ``--only``
cannot be combined with the release bars. Of those two, ``capture_clock_late`` was run by hand on the
``layout_12`` database and failed the capture check as it must (1,115 mismatches in one pattern at SS), and both
were among the 15 of 15 that ``release_7`` passed on the same routed database. A failed check is a failed run, so this run does not sign 2.2 off
either.

Own checks
----------

Every own check passed on this run, and make ended with status 2 for the faults check alone::

    PASS gated flops 98.66% (at least 95.0%)
    PASS SLVT cells 3.74% (at most 32.0%)
    PASS 12804 scan enable pins on scan_en
    PASS idle power 5.34% of full load (at most 15.0%)
    clock_check: full PASS, reduced PASS, shift PASS, capture PASS (clk_core 321.2 ps, skew 26.7 ps)
    scan_capture: PASS (0 unknown bits and 0 mismatches in 93,104 bits at SS and FF)
    mode_switch: PASS (488.28 ps, 7.23 cycles)
    mode_switch_netlist SS: PASS (488.28 ps, 7.25 cycles), powerup_a to powerup_d: PASS
    mode_switch_netlist FF: PASS (488.15 ps, 7.25 cycles), powerup_a to powerup_d: PASS
    mbist_netlist SS full, SS reduced, FF full, FF reduced: PASS, run 5130 cycles
    reset_x: PASS

With ``release_7``, which passed the whole sign-off with the release bars on the same routed database, every
check of 2.2 has passed, but not in one run. A third release run (``release_9``) from a clean clone of commit ``338b9ef``,
which differs from ``f86fc0c`` in documents and run records only, then passed whole.
