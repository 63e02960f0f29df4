Release 2.4
===========

Commit ``8fde7cf`` was cloned into an empty folder beside the locked limits, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release JOBS=8 THREADS=8`` built the block from its RTL: the 2.2 base layers from the
RTL with ``CWB_BASE_2_2`` and ``CWB_BASE_2_3``, the 2.3 fix on them, the 2.4 fix on that, the hand-off views, the
whole RTL's synthesis, the placed netlist and the SDF files, then the whole sign-off with the release bars, then
the own checks. The routed DEFs came out equal to those of the working runs: 2.2 ``498d60960b1fed3456a30a6fdb1e4963``,
2.3 ``d794dc6861c268971f839c3235f7ad7b`` and 2.4 ``5aa51f1f565823dc2c50d9eb6857e9d7`` (``metal_2``). The build and
sign-off took 60 minutes on 8 threads and ``-j 8``, and the own checks 54 more. ``make ci`` passed on the same commit from a clean
clone with an empty HOME in 14.4 minutes (``ci_29``).

Sign-off
--------

::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  frozen       16 of 16 items passed, 252 s
    PASS  crossings    14 of 14 items passed, 476 s
    PASS  slack        108 of 108 items passed, 1076 s
    PASS  equiv        6 of 6 items passed, 1194 s
    PASS  rtl          6 of 6 items passed, 1226 s
    PASS  bench        17 of 17 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2277 s
    PASS  gatesim      24 of 24 items passed, 2345 s
    PASS  faults       15 of 15 items passed, 263 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cwb: 32 passed; not applicable: antenna, levels

The frozen check now starts from the 2.3 database and holds its base layers, pins, pin order and outline (0
changes each) and the layers V4 to V9 and M5 to M9 (0 changes each); it counts 52 nets routed again and the two
tie-high cells that got a connection as added. Setup +57.6 ps (full, SS), +341.1 ps (reduced), +632.4 ps (shift
and capture), hold +12.03 ps at FF in every mode, static drop 0.16%, power 66.88 mW, synthesized cells 53,500
(the whole RTL, 53,365 in 2.3), 11,704 registers.

Own checks
----------

make then ran every own check on the 2.4 block. All passed but the two power-up checks with the three resets
released together, which fail on the port gates as in run ``metal_2``, so make ended with an error (exit status
2)::

    PASS gated flops 98.66% (at least 95.0%)
    PASS SLVT cells 3.74% (at most 32.0%)
    PASS 12804 scan enable pins on scan_en
    PASS idle power 5.38% of full load (at most 15.0%)
    clock_check: full PASS, reduced PASS, shift PASS, capture PASS
    scan_capture: PASS
    layer_diff: changed M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing V5 drawing M6 drawing V6 drawing M7 drawing
    layer_diff: changed M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing
    PASS  mutants      14 of 14 items passed, 116 s    (review draw, self-test controller and top)
    PASS  mutants      12 of 12 items passed, 91 s     (review draw, register file, seed 9)
    mode_switch: PASS
    mode_switch_netlist SS: PASS
    mode_switch_netlist FF: PASS
    mbist_netlist: PASS                                (16 of 16)
    reset_x: PASS                                      (all unknown, and 8 drawn seeds)
    powerup_netlist: FAIL (74 of 432 runs)             (three resets together: 74 AXI, 8 cw_valid, 0 self-test, CREDIT 4)
    powerup_netlist: PASS (432 runs)                   (make powerup-order, 16 PLL cycles later)
    powerup_x: FAIL                                    (four states, three resets together)

The first ``layer_diff`` line compares with 2.2's GDS (the layers of 2.3) and the second with 2.3's (six masks).
The clock check gave clk_core insertion 321.2, 323.0, 309.8 and 309.8 ps in full, reduced, shift and capture and
skew 36.4 ps, and clk_ctl insertion 291.0, 292.9, 306.8 and 306.8 ps. The self-test netlist bench of this commit
did not yet read REVISION and CREDIT; the bench that does passed 16 of 16 on the same netlist in run ``bist_3``.

The two failing checks are listed misses of the README. They run the release that the integration notes no
longer allow, and their failures are the port gates that no metal-only fix can close (``runs/metal_2.rst``). By
the project's bar, which asks every own check to pass, release 2.4 is not signed off, and release 2.3 remains
the signed-off one. Under the 16-cycle order every power-up run passes.

Against 2.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - 2.3 (``release_11``)
     - 2.4 (``release_12``)
   * - setup, full / reduced / shift and capture, SS
     - +57.6 / +341.2 / +632.5 ps
     - +57.6 / +341.1 / +632.4 ps
   * - hold, every mode, FF
     - +12.03 ps
     - +12.03 ps
   * - clk_core insertion, full / reduced / shift and capture
     - 321.1 / 322.7 / 309.8 ps
     - 321.2 / 323.0 / 309.8 ps
   * - clk_core skew
     - 26.7 ps
     - 36.4 ps (the request's spare flop on a clock-gate leaf)
   * - clk_ctl insertion, full / reduced / shift and capture
     - 290.9 / 292.5 / 306.7 ps
     - 291.0 / 292.9 / 306.8 ps
   * - flops behind clock gates, SLVT share, idle power
     - 98.66%, 3.74%, 5.34%
     - 98.66%, 3.74%, 5.38%
   * - static IR drop, power
     - 0.16%, 66.88 mW
     - 0.16%, 66.88 mW
   * - synthesized cells (whole RTL)
     - 53,365
     - 53,500
   * - wire length
     - 461,830 um
     - 462,445 um
   * - die, pins, pin order, base layers
     - as 2.2
     - as 2.2 and 2.3
   * - masks remade
     - M2 to M7, V1 to V6 against 2.2
     - M2 to M4, V1 to V3 against 2.3
   * - spares connected, left
     - 33, 639
     - 58, 614
   * - nets routed again by the fix
     - 55
     - 52
   * - mode switch on the netlist, shortest pulse SS / FF, duration
     - 488.28 / 488.15 ps, 7.25 cycles
     - 488.27 / 488.15 ps, 7.25 cycles
   * - memory self-test on the netlist
     - 16 of 16
     - 16 of 16, REVISION 1 and CREDIT 4 after power-up
   * - scan capture, shift, scan_en fan-out
     - 0 / 0 of 93,104 bits, 8 of 8, 12,804
     - the same
   * - coverage, lines and branches
     - 99.556%, 98.624%
     - 99.558%, 98.626%
   * - mutants (sign-off draw)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - power-up, three resets released together (two states)
     - 106 of 432 runs fail
     - 74 of 432 fail, all on the port gates (listed miss)
   * - power-up, core and control resets 16 PLL cycles later
     - 432 of 432 pass
     - 432 of 432 pass
   * - REVISION
     - 0 (unmapped)
     - 1
