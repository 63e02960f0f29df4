Release 2.3, first run
======================

Commit ``6794a42`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` built the block from its RTL. The base stages gave 2.2's routed DEF (checksum
``498d60960b1fed3456a30a6fdb1e4963``) and the fix stage the DEF of ``metal_1`` (``d794dc6861c268971f839c3235f7ad7b``),
and ``make ci`` passed on a clean clone of the same commit with an empty HOME in 12.9 minutes (run ``ci_28``).

Sign-off failed. The make target did not build the synthesis of the whole RTL, which ``files.synth`` names, so
three checks could not run and the record missed one figure::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/cwb/synth_fix/cwb.v
    ERROR equiv        0 of 1 items passed, 56 s
    ERROR gatesim      12 of 13 items passed, 2028 s
            error synth/build: files.synth: there is no file build/cwb/synth_fix/cwb.v
    FAIL  record       19 of 20 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL cwb (not signed off): 28 passed; failed: gatesim, size, equiv, record; not applicable: antenna, levels

Every other check passed, frozen (4 of 4), rtl, crossings, slack, drc, lvs, mutants and faults (15 of 15)
among them. The working build had held that netlist from an earlier step, which is how the partial sign-offs of
``metal_1`` saw it. ``make signoff`` now builds it first (commit ``5df61dd``), and the run was stopped during its
own checks to make room for the next release run.
