Layout of 2.5
=============

Run ``layout_13`` took the 2.5 RTL (the feed limit of run ``feed_1``, the logic of the 2.3 and 2.4 fixes as
ordinary RTL, REVISION 2, and the corrected bound of the control port's reset-to-handshake paths) through the
whole flow with 8 threads, on the outline, pins, pin order, macro placement, spares and decaps of the floorplan
scripts, the same as 2.2's. Its sign-off is run ``sign_11``, and the own checks ran on the same database. Four
earlier runs of the same flow on the walker's first rounds were stopped after the route or the ECO, because the
RTL changed under them; each reached 0 router violations and positive setup (+23.5 to +52.2 ps at SS in full
mode), and the last round was routed once::

    global_place: utilization 56.00% at the start of placement, 55.73% without the spares
    decaps: 14055 cells, 2198.5 um2, next to 1469 clock cells and in 95 datapath tiles
    [INFO DRT-0199]   Number of violations = 0.
    timing: route full SS setup 35.7 ps, hold 25.8 ps, 0 hold endpoints under 12 ps
    timing: route capture FF setup 762.5 ps, hold 8.0 ps, 52 hold endpoints under 12 ps
    timing: eco full SS setup 35.7 ps, hold 31.4 ps, 0 hold endpoints under 12 ps
    timing: eco capture FF setup 762.5 ps, hold 12.0 ps, 1 hold endpoints under 12 ps

The start utilization is 55.995% exactly, against the plan check's limit of 56%. The worst setup paths in full
mode at SS run from the packer's queue register ``rd_cmd_queue`` through the queue table's head-position mux into
the walker's word count (+35.7 ps) and its remaining bytes (+52.8 ps), then through the capacity unit's
accumulators (+49.7 ps). The head position is held for the whole walk, so these are single-cycle paths only in the
timing graph. The hold ECO placed buffers in two rounds and left one capture endpoint at FF just under the flow's
12 ps aim, above the 10 ps that the limits keep. The reset-to-handshake paths, bounded at 1,562.5 ps from the
reset inputs to the control port's outputs, keep +280 ps after placement; ``in_ready`` keeps +87.3 ps of its
927.7 ps bound.

=============================  ===============  ===============
figure                         2.4 (metal_2)    2.5 (layout_13)
=============================  ===============  ===============
synthesized cells              53,500           53,787
synthesized area, macros in    n/a              16,823.8 um2
start utilization              55.89% (2.2)     55.995%
scan flops in the chains       11,638           11,671
decaps                         14,301           14,055
setup, full, SS, flow          +57.6 ps         +35.7 ps
hold, capture, FF, flow        +12.0 ps         +12.0 ps
router violations              0                0
=============================  ===============  ===============

The four flops of the 2.3 and 2.4 logic (``record_valid_late``, ``shared_hold``, ``start_delayed`` and
``ctl_wait``) are scan flops in the chains, where 2.4 had them as spare flops outside.

Sign-off
--------

Run ``sign_11`` was a whole sign-off of this database (``signoff run signoff/cwb.toml -j 8``) without the release
bars. Thirty checks passed; the record failed on the figures that the new RTL and layout moved::

    FAIL  record       18 of 21 items passed, 0 s
            fail bench_load_start_ns: 1968, recorded as 1897 (within 37.9)
            fail max_delays_ns: 18.065, recorded as 19.367 (within 0.387)
            fail setup_slack_ns: 0.035868, recorded as 0.05755 (within 0.0195)
    SIGNOFF FAIL cwb (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

``runs/signoff.csv`` now holds the run's figures: setup +35.9 ps (full, SS), +338.4 ps (reduced, SS) and +575.5 ps
(shift and capture, SS), hold +11.97 ps at FF in every mode, static IR drop 0.17% (1.17 mV), power 66.85 mW,
53,787 synthesized cells, 59,864 placed cells with the spares, 465,205 um of wire and 0 router violations. The
workload's first codeword starts 71 ns later than on 2.4, because the gearbox waits for the reader's queue to
settle (``feed_1``). The max-delay figure fell from 19.37 to 18.07 ns with the corrected reset-to-handshake
bounds; how sign-off forms that figure was not looked into.
