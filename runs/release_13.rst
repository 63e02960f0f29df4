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

Power-up runs
-------------

The three power-up checks had not finished when this release was landed, and none of them would have. The
start state of the netlist benches had moved from 200 ps to 600 ps, after the reset fall of the power-up bench
at 500 ps, so the bench waited for a negative delay, which the simulator takes as a wait without end. Every run
reached its 600 s limit before the release: a time-out, so a failure. Commit ``a7803d2`` moves the reset fall to
800 ps, after the start state and the latch rise, and stops the bench with an error when the fall does not come
after them (seen failing with the fall at 500 ps). A run now takes 6 to 8 s.

Run ``powerup_2`` cloned commit ``a7803d2`` into an empty folder, rebuilt the block with ``make final`` (DEF
``11e0e4d7f45e0fece7f9e8d6a772a165``, equal to this release's) and its SDF files, and ran the three checks with
their default settings (four simulations of two threads side by side)::

    powerup_netlist: FAIL (74 of 432 runs)                    make powerup-netlist, 523 s
    powerup_netlist: PASS (432 runs)                          make powerup-order, 542 s
    powerup_x full: FAIL (15 unknown or wrong values after the bounds, simulator exit 1, 9 s, ...)
    powerup_x reduced: FAIL (15 unknown or wrong values after the bounds, simulator exit 1, 5 s, ...)

With the 16-cycle order of the integration notes every start passes: 64 drawn, 32 quiet and 12 named starts in each
corner and mode, and the first read is accepted on edge 21 and answered on edge 27, within the bounds of the
release moved by the gap of 16 edges. With the three resets released together the figures are those of 2.4, and
every failing run fails on the port gates of the reset synchronizers::

    powerup: 74 runs with AXI ready or valid before the control reset ended
    powerup: 8 runs with cw_valid or ncp_valid raised
    powerup: 4 runs with in_ready before the core reset ended
    powerup: of those, mbist_start at 1 at the release: 85, 0 with a self-test request
    powerup: of those, ctl_second at 1 at the release: 58, 58 with AXI outputs before the control reset ended
    powerup: of those, core_second at 1 at the release: 60, 8 with in_ready, cw_valid or ncp_valid before the core reset ended

The drawn starts pass 64 of 64 in full mode and 59 of 64 in reduced mode, the quiet starts 20 of 32 and the named
starts 8 of 12 in each corner. The four-state run leaves 15 values unknown in each mode, as on 2.3, through the
port gates before the first edges and through the core reset's hold term (``u_mbist.run``), with 11,237 unknown
flops behind ``in_ready``. No run took a self-test request, and no run failed for another cause. Both checks stay
in ``signoff/pending``, so by the project's bar (every own check passes) 2.5 is not signed off, as 2.4 was not.
