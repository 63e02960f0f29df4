Release 2.1, first run
======================

Commit ``6c35816`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release JOBS=10`` built the block from its RTL to GDS and ran the whole sign-off
with the release bars. The synthesized netlist and the routed DEF came out equal to those of ``layout_11`` (DEF
checksum ``393f9e70f1cb7aec816f4d3d6f48641e``), and every check passed but the faults::

    ERROR faults       12 of 14 items passed, 248 s
            error spare_wired_in: the command fails without the fault: make[1]: *** [tests/faults/faults.mk:111: check-spare-wired] Error 1
            error capture_clock_late: the command fails without the fault: make[1]: *** [tests/faults/faults.mk:130: check-capture-clock] Error 1
    SIGNOFF FAIL cwb (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Both checks failed on the clean copy because their inputs were missing::

    equiv: FAIL build/cwb/repair.v: no netlist
    scan_capture: FAIL (missing build/cwb/sdf/cwb_SS.sdf)

``make signoff`` wrote the placed netlist and the SDF files only in later targets (the CI steps and the own
checks), and ``sign_9`` had found them in a build folder that had run those before. ``make signoff`` now builds
both ahead of sign-off. On this run's build, with the two files made, ``signoff --only faults`` passed all 12
entries that run outside a release, and the clean capture check passed. The run was stopped during its own
checks, which then passed the gating, SLVT and ``scan_en`` checks. Release 2.1 is run ``release_5``.
