Release 2.5
===========

Commit ``16f99ad`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release JOBS=8 THREADS=8`` built the block from its RTL, wrote the hand-off views
and ran the whole sign-off with the release bars, then the own checks. The routed DEF came out equal to that of
the working run ``layout_13`` (``11e0e4d7f45e0fece7f9e8d6a772a165``). ``make ci`` passed on commit ``e475ad7``
from a clean clone with an empty HOME in 10.6 minutes (``ci_30``).

Sign-off
--------

::

    PASS  slack        108 of 108 items passed, 570 s
    PASS  bench        17 of 17 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  gatesim      24 of 24 items passed, 2250 s
    PASS  faults       15 of 15 items passed, 348 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

Setup +35.9 ps (full, SS), +338.4 ps (reduced), +575.5 ps (shift and capture), hold +11.97 ps at FF in every
mode, static drop 0.17%, power 66.85 mW, 53,787 synthesized cells.

Own checks
----------

These had passed when the release was landed::

    PASS gated flops 98.66% (at least 95.0%)
    PASS SLVT cells 4.16% (at most 32.0%)
    PASS 12842 scan enable pins on scan_en
    PASS idle power 5.66% of full load (at most 15.0%)
    clock_check: full PASS, reduced PASS, shift PASS, capture PASS
    scan_capture: PASS                    (0 mismatches, 0 unknown bits in 93,368 bits at SS and FF)
    PASS  mutants      14 of 14 / 12 of 12 / 16 of 16   (the three review draws)
    mode_switch: PASS
    mode_switch_netlist SS: PASS, FF: PASS
    mbist_netlist: PASS                   (16 of 16, REVISION 2)
    reset_x: PASS                         (all unknown, and 8 drawn seeds)

The power-up runs (``make powerup-netlist``, ``make powerup-order``, ``make powerup-x``) were still running at
landing, so their 2.5 figures are not measured and the project's bar (every own check passes) is not met. The
port gates that make the first and the third fail on 2.4 are unchanged in 2.5.
