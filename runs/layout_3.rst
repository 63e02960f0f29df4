Designed pin order, timing on sign-off's extraction, hold ECO to a margin
=========================================================================

This run took the frozen RTL to GDS with three changes to the flow, and ran the whole sign-off (``full3``) and
the own checks on it. The synthesized netlist is the one of ``layout_2`` (59,602 cells, 59,591 as sign-off
counts them). The outline is unchanged: die 233.766 x 150.120 um, 35,093 um2, which sign-off now holds as a
goal.

Clock figures and the router's extraction
-----------------------------------------

The clock check of ``layout_2`` gave clk_core an insertion of 240.0 ps, while the route stage of the same
block gave 312.8 ps. The router's ``extract_parasitics`` hands its result to the timer only through a SPEF
or an option of its own (``tools/README.rst``), so the clock check had timed the block with no wire
parasitics at all, and the route stage on its global-route estimates. On the database of ``layout_2``:

===============================================  ==============  ==========  ==============
reading of the ``layout_2`` database             clk_core        clk_core    clk_ctl
                                                 insertion (ps)  skew (ps)   insertion (ps)
===============================================  ==============  ==========  ==============
clock check, no wire parasitics                  240.0           42.9        211.3
route stage, global-route estimate               312.8           15.6        280.4
router extraction handed to the timer            296.7           17.8        265.7
===============================================  ==============  ==========  ==============

The router's own extraction also reads about 14% more wire capacitance than OpenROAD's, which sign-off uses;
at FF it put full-mode hold 1.3 ps higher than sign-off does (5.47 against 4.20 ps). OpenROAD now extracts a
SPEF of each routed checkpoint from its DEF, and the clock check, the ECO's timing reports, the SDF and the
hand-off views read it. The route stage hands its extraction to the timer, and every stage estimates from the
extraction rules through a hook of the tool layer. On this run the flow's clock figures follow the extracted one:

==================================  ==============  ==========
clk_core, full mode, slow corner    insertion (ps)  skew (ps)
==================================  ==============  ==========
clock tree stage, estimate          310.9           21.5
after timing repair, estimate       313.7           17.7
route stage, router extraction      317.5           25.5
clock check, sign-off's extraction  318.8           27.5
==================================  ==============  ==========

The clock check now runs once a mode, with the slow corner alone, and traces the sinks of each tree from its
root, so that shift, where clk_scan drives both trees, is measured from the clk_scan pin::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 318.8 ps (u_qm.u_bank_0.u_macro/clk), earliest 291.4 ps (scan_lockup_3/CLK), skew 27.5 ps, 1 left out
    clock_report: full clk_ctl from clk_ctl, 213 sinks, insertion 271.0 ps, skew 9.5 ps
    clock_report: reduced clk_core from clk_core, 11367 sinks, insertion 321.0 ps, skew 27.5 ps, 1 left out
    clock_report: reduced clk_ctl from clk_ctl, 213 sinks, insertion 273.1 ps, skew 9.5 ps
    clock_report: shift clk_core from clk_scan, 11367 sinks, insertion 297.4 ps, skew 27.5 ps, 1 left out
    clock_report: shift clk_ctl from clk_scan, 213 sinks, insertion 284.4 ps, skew 9.5 ps

The latest sink is the north-west data bank, the farthest macro from the clock root. Reduced mode is 2.2 ps
later than full, through the clk_red leg of the mux. Every figure is within the clock
plan (350 ps and 80 ps for clk_core, 420 ps for clk_ctl), so the tree was not changed.

Pin order
---------

The pins had been left to the pin placer, which put bus bits wherever their flops were placed. They are now
placed by ``flow/pins.tcl`` in the order of the settings, bus bits in order and each interface in one group.
The effect was measured by a run of the same flow with the pin placer's order, both judged at the route stage
by the sign-off reading of ``flow/timing_report.tcl``:

=====================================  ===============  ==============
route stage                            placer's order   designed order
=====================================  ===============  ==============
setup, full, SS (ps)                   +71.8            +50.2
hold, full, FF (ps)                    +10.0            +5.7
hold, shift, FF (ps)                   +5.2             +5.6
clk_core insertion, router (ps)        302.2            317.5
routed wire length (um)                410,494          419,817
=====================================  ===============  ==============

The designed order costs 2.3% of wire and 21.6 ps of the setup margin. The worst setup paths are inside the
capacity unit (``u_cap.start_bits[17]``, +50.2 ps) and at the egress handshake output ``cw_valid`` (+55.0 ps).
The plan check fails on a
pin out of order, a pin beside a macro, or a clock pin nearer a neighbour than its spacing; on a copy with
``in_data[3]`` moved south of the bank row and ``clk_scan`` moved into the control port it printed::

    check_plan: MISS clock pin clk_scan is 33.1 um from the middle of the south edge
    check_plan: MISS west edge: pin 1 is in_data[3], the order wants in_valid
    check_plan: MISS pin in_data[3] on the west edge lies beside u_qm.u_bank_4.u_macro
    check_plan: MISS south edge: pin 23 is clk_full, the order wants clk_scan
    check_plan: MISS s_axi_wdata[25] and clk_scan are 0.576 um apart, under 2.976 um

Hold ECO
--------

The ECO of ``layout_2`` loaded both corners in one session with no wire parasitics and buffered 56 input paths
of shift mode on a reading about 11 ps worse than sign-off's. It now times every mode at each corner in a
session of its own on sign-off's extraction, and buffers each endpoint under a margin of 10 ps whose setup
slack pays for it, in two rounds, since a buffer before one load of a net speeds up the others. The margin
allows for the 4 to 6 ps by which hold inside a block has read worse in flat timing at a top than alone.

=========  ==================  ==================  ==================  =========
mode       hold FF, route      after round 1       after round 2       setup SS
=========  ==================  ==================  ==================  =========
full       +5.7 (7 under 10)   +8.2 (2 under 10)   +10.1               +50.2
reduced    +5.7 (7 under 10)   +8.2 (2 under 10)   +10.1               +361.0
shift      +5.6 (44 under 10)  +8.2 (5 under 10)   +10.0               +605.9
=========  ==================  ==================  ==================  =========

Round 1 put 45 buffers before 45 endpoints and round 2 five more, none left alone for want of setup slack, with
no router violation after either. Hold at SS stayed at +25.1 ps and setup did not move. The router's timer
infers a gating check on the divider bypass in shift (-38.9 ps) that sign-off's timer does not; its other input
is the divider flop, which test_mode clears, so it is low from the first shift edge, and the reports leave that
check out.

Sign-off
--------

Sign-off ``full3`` of this block, with the locked limits and the outline goal::

    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  goals        2 of 2 items passed
    FAIL  faults       6 of 7 items passed
    FAIL  record       19 of 20 items passed
            fail wire_length_um: 4.1939e+05, recorded as 4.035e+05 (within 8.07e+03)
    figures: ... setup_slack_ns=0.050557 hold_slack_ns=0.009979 ...
    SIGNOFF FAIL cwb (not signed off): 29 passed; failed: faults, record

The record failed on the longer wire of the designed pin order, and was renewed by a whole run with
``--record`` (``full4``). The scan-shift fault looked for a line of the earlier layout, where the damaged chain
gave no known output at all; on this layout it gives one after 1,346 edges, so the fault now looks for the
start of that line, and passed with the other six (``--only faults``).

Worst hold in each mode, at FF, from sign-off's reports:

=========  ===========================================================  ========
mode       path                                                         slack
=========  ===========================================================  ========
full       ``u_pk.channel[1]`` to ``u_pk.ncp_rec_data[5]``              +10.0 ps
reduced    ``u_pk.channel[1]`` to ``u_pk.ncp_rec_data[5]``              +10.0 ps
shift      input ``s_axi_wdata[4]`` to ``u_ctl.u_axi.access_wdata[4]``  +10.0 ps
=========  ===========================================================  ========

The shift path runs from the control port, timed against the tester clock, through the two hold buffers of the
ECO to its register. Setup at SS is +50.6 ps in full mode and +379.9 ps in reduced mode. Static IR drop is 0.19%
(1.35 mV), an estimate since the memories' power is a fixed figure.

Own checks
----------

::

    clock_check: full PASS
    clock_check: reduced PASS
    clock_check: shift PASS
    PASS gated flops 97.74% (at least 95.0%)
    PASS SLVT cells 2.98% (at most 32.0%)
    scan shift: 8 chains of 1,444 (1,442 in the last), PASS
    PASS idle power 2.82% of full load (at most 15.0%)
    mode_switch: PASS                              (RTL, no delays: 488.28 ps, 7.23 cycles)
    mode_switch_netlist SS: FAIL                   (routed netlist with SDF: 466.97 ps, 7.25 cycles)
    mode_switch_netlist FF: FAIL                   (476.49 ps, 7.25 cycles)
    reset_x: PASS

The mode switch on the routed netlist misses the 488 ps pulse limit at both corners. The shortest pulse is
the low phase of clk_full in every full-rate cycle, not a pulse that a switch makes: the pulses seen during
switches are no shorter. The clk_full path to the mux output (the port buffer, the leg's clock gate and the OR
cell that joins the legs) falls about 21 ps slower than it rises at SS and 11 ps at FF, so each low phase of an
ideal 50% clock leaves the mux shorter by that much. The limit lies 0.28 ps under half the clk_full period, so
no path with unequal rise and fall delays can meet it. The miss is listed in ``signoff/pending``.
