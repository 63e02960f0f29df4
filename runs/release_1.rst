Release 1.0
===========

Commit ``6795fb0`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` built the block to GDS, wrote the hand-off views, ran the whole sign-off with its
release bars and ran every own check. The run took 42 min 47 s on 8 threads for the flow and ``-j 10`` for
sign-off, with a CI run of the same commit beside it for the first nine minutes.

Sign-off
--------

::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 31 (all): rtl/cwb_qm_reader.sv:131: 'chain_count != 9'd0' stuck at 1 ...
    PASS  goals        2 of 2 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: ... synth_cells=59591 die_area_um2=35093 ... wire_length_um=4.1939e+05 power_mw=77.999
             ... setup_slack_ns=0.050557 hold_slack_ns=0.009979 ...
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

Against the whole run ``full4`` of the same layout, the release bars added two things: the faults check also
planted the equivalence fault (8 entries against 7), and the record check compared this run's figures with
``runs/signoff.csv``, which ``full4`` had written. Every figure came out equal, so the clean build reproduced
``layout_3`` exactly, and the committed views equal the ones this run built.

Own checks
----------

::

    clock_check: full PASS        clk_core 318.8 ps, skew 27.5 ps; clk_ctl 271.0 ps
    clock_check: reduced PASS     clk_core 321.0 ps, skew 27.5 ps; clk_ctl 273.1 ps
    clock_check: shift PASS       clk_core 297.4 ps, skew 27.5 ps; clk_ctl 284.4 ps
    PASS gated flops 97.74% (at least 95.0%)
    PASS SLVT cells 2.98% (at most 32.0%)
    scan shift: PASS
    PASS idle power 2.82% of full load (at most 15.0%)
    mode_switch: PASS                     488.28 ps, 7.23 cycles
    mode_switch_netlist SS: FAIL          466.97 ps, 7.25 cycles
    mode_switch_netlist FF: FAIL          476.49 ps, 7.25 cycles
    reset_x: PASS

``make signoff`` therefore ended with exit 1, on the one listed miss: the shortest pulse at the mux output on
the routed netlist with its delays, which ``layout_3.rst`` explains and ``signoff/pending`` lists. Sign-off
does not judge that row, since it is the project's own.

Views
-----

``build/cwb/views`` held the GDS, DEF, database, LEF, routed netlist and SPEF, the Liberty models of full and
reduced at SS, TT and FF, the written SDC of each mode and the pin order table. The GDS, DEF, database,
netlist and SPEF are built only; the rest equal the committed copies in ``views/``.

CI
--
``.ci/run`` on the same commit, in another clone with an empty build folder and an empty HOME, passed in
9 min 9 s: model self-test and cases, the function checks (mutants 29 of 30 and 20 of 20), the mode-switch and
reset simulations, the flow through placement with the plan check (``check_plan: PASS``), the early sign-off
and the proofs of the synthesized and placed netlists.

After the release
-----------------

Two commands of the layout scripts, the one that has the estimates follow the extraction rules and the
option that hands the route stage's extraction to the timer, are the router's own. The first moved into a
hook of the tool layer, and the route stage now hands its extraction over through a SPEF. A rebuild with
that change, from synthesis on, gave a synthesized netlist, a routed DEF and ECO timing reports equal to
those of ``release_1``, and the same clock figure at the route stage (317.5 ps).
