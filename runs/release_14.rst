Release run of the 2.5 tests
============================

Commit ``677e7a4`` was cloned into an empty folder, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release JOBS=8 THREADS=8`` built the block from its RTL, wrote the hand-off views and ran the
whole sign-off with the release bars, then every own check. The commit holds the RTL, constraints and layout
scripts of release 2.5 (run ``release_13``) with the later test changes: the power-up bench's reset fall after
the start state, three rounds of the case ``short_frames`` that reach the walk's cuts of full codewords, and the
own check ``make feed-rate`` from the review of the feed limit (run ``feed_2``). The routed DEF came out equal to
that of ``release_13`` (``11e0e4d7f45e0fece7f9e8d6a772a165``). Make ended with status 2 after 6,183 s, because
three own checks failed, all of them listed misses. ``make ci`` passed on commit ``752ddd5`` from a clean clone
with an empty HOME in 10.5 minutes (``ci_31``); the later commit changes a document only.

Sign-off
--------

::

    PASS  slack        108 of 108 items passed, 772 s
    PASS  bench        17 of 17 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 1955 s
    PASS  mutants      2 of 2 items passed, 2148 s
    PASS  gatesim      24 of 24 items passed, 2177 s
    PASS  faults       15 of 15 items passed, 359 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

The figures are those of ``release_13``: setup +35.9 ps (full, SS), hold +11.97 ps at FF, 53,787 synthesized
cells, power 66.85 mW, 1,013 cycles a codeword in the workload run. Sign-off's draw of mutants leaves the same
survivor (bit 2 of the link RAM's address in the mux leg that holds while no access is made).

Own checks
----------

::

    PASS gated flops 98.66% (at least 95.0%)
    PASS SLVT cells 4.16% (at most 32.0%)
    PASS 12842 scan enable pins on scan_en
    PASS idle power 5.66% of full load (at most 15.0%)
    clock_check: full PASS, reduced PASS, shift PASS, capture PASS
    scan_capture: PASS                    (0 mismatches at SS and FF)
    PASS  mutants      14 of 14 / 12 of 12 / 16 of 16   (the three review draws)
    mode_switch: PASS
    mode_switch_netlist SS: PASS, FF: PASS
    mbist_netlist: PASS
    reset_x: PASS
    powerup_netlist: FAIL (74 of 432 runs)                   make powerup-netlist, listed miss
    powerup_netlist: PASS (432 runs)                         make powerup-order
    powerup_x: FAIL                                          15 unknown values in each mode, listed miss
    feed_rate: FAIL (backlog interval of 1105 cycles over 1013, starve interval of 1170 cycles over 1013)

The three failures are those of ``powerup_2`` and ``feed_2`` and stand in ``signoff/pending``: the port gates of
the reset synchronizers when the three resets are released together, and the interval between full codewords of
one queue. The three review draws of mutants keep their survivors (19 in the first, 31 and 99 in the second, 14,
97, 104, 106 and 107 in the third). By the project's bar (SIGNOFF PASS and every own check passing) 2.5 is not
signed off, and 2.3 remains the signed-off release.
