Release 1.1
===========

Commit ``b5504ee`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release JOBS=10`` built the 1.0 block to GDS, applied the clock mux ECO, wrote the hand-off views
of both databases, ran the whole sign-off of both configurations with the release bars and ran every own check
on the ECO database. The run took 60 min 8 s on 8 threads for the flow and ``-j 10`` for sign-off. The ECO
database came out with the same DEF checksum as the one that run ``eco_sign_3`` had signed off, and the 1.0
database with the checksum that it has had since ``release_1``.

Sign-off of the 1.0 database
----------------------------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: ... synth_cells=59591 ... cell_area_um2=9781.8 wire_length_um=4.1939e+05 power_mw=77.999 ...
             setup_slack_ns=0.050557 hold_slack_ns=0.009979 ...
    SIGNOFF PASS cwb: 31 passed; not applicable: frozen, antenna, levels

Its rebuilt views are the LEF and the pin order, which equal the committed views of the ECO database.

Sign-off of the ECO database
----------------------------

::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 4 changes
            note: clock_tree: frozen.except allows 11 changes
    PASS  slack        81 of 81 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       21 of 21 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 31 (all): rtl/cwb_qm_reader.sv:131: 'chain_count != 9'd0' stuck at 1 ...
    PASS  record       20 of 20 items passed
    figures: ... synth_cells=59702 ... cell_area_um2=9783.5 wire_length_um=4.1928e+05 power_mw=78 ...
             setup_slack_ns=0.050523 hold_slack_ns=0.010044 ...
    SIGNOFF PASS cwb_eco: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's figures with those that ``eco_sign_3`` wrote to ``runs/signoff.csv``, and
every one came out equal. The ECO configuration lists no faults of its own: the own checks that it relies on
are the same scripts, which the 1.0 configuration's faults plant errors in.

Own checks on the ECO database
------------------------------

::

    clock_check: full PASS        clk_core 307.6 ps, skew 26.8 ps; clk_ctl 259.9 ps
    clock_check: reduced PASS     clk_core 313.5 ps, skew 26.8 ps; clk_ctl 265.7 ps
    clock_check: shift PASS       clk_core 313.3 ps, skew 26.8 ps; clk_ctl 300.5 ps
    PASS gated flops 97.74% (at least 95.0%)
    PASS SLVT cells 2.98% (at most 32.0%)
    scan shift: PASS              8 chains, 1,444 flops on 0 to 6 and 1,442 on 7
    PASS idle power 2.83% of full load (at most 15.0%)
    mode_switch: PASS                     488.28 ps, 7.23 cycles (patched RTL)
    mode_switch_netlist SS: FAIL          486.91 ps, 7.25 cycles
    mode_switch_netlist FF: PASS          488.11 ps, 7.25 cycles
    reset_x: PASS

``make signoff`` therefore ended with make's status 2, on the one listed miss, which ``clock_eco.rst`` explains
and ``signoff/pending`` lists. Release 1.1 is not signed off. The SS run also carried 156 minimum-width
violations on clk_core flops at power-up, which it had not counted because it stopped on its pulse errors first.
A review of the change found them after this run (``clock_eco.rst``, "Review of the change"); the run now
prints both counts, and the pending row lists them.

Views
-----

``build/cwb_eco/views`` held the GDS, DEF, database, LEF, routed netlist and SPEF, the Liberty models of full and
reduced at SS, TT and FF, the written SDC of each mode and the pin order table, and the small ones equal the
committed copies in ``views/``. Against the views of 1.0, the LEF and the pin order are unchanged. The three SDCs
differ only in the reference register that the port budgets take from the clock tree
(``u_qm.u_reader.fifo_data[1][39]`` in place of ``u_ldpc.u_accumulator.rows[528]`` in full and reduced,
``u_ldpc.block_buffer[0][222]`` in place of ``u_ldpc.u_accumulator.rows[681]`` in shift), with the same budgets.
The six Liberty models differ in their timing values, which follow the clock insertion that the ECO lowered.

CI
--

``.ci/run`` on the same commit, in another clone with an empty build folder and an empty HOME and with 4 threads,
passed in 9 min 57 s, including the bench and the mode-switch simulation on the patched RTL. That clone had no
copy of the locked limits beside it, so its lock check had nothing to compare (N/A).

A first release run from a clone in a folder without the locked limits beside it was stopped after the 1.0
sign-off, because its lock check could not compare (N/A); this run was made from a clone that has them.
