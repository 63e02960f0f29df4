Delivered layout of 2.1
=======================

This run is ``layout_10`` with the decaps of the encoder tiles kept within 1.5 um of the cells at either end of
a gap, so that open whitespace at the edge of the datapath keeps plain fill. Every stage up to the clock tree
came out as in ``layout_10``. Its whole sign-off is run ``sign_9`` (with ``--record``), and the own checks ran on
the same database. It is the database of release 2.1.

::

    spares: 48 groups, 720 cells, 84.68 um2, farthest row point 21.41 um from a group
    global_place: utilization 54.28% at the start of placement, 54.01% without the spares
    decaps: 14512 cells, 2308.2 um2, next to 1470 clock cells and in 94 datapath tiles
    eco: 142 buffers before 138 endpoints, 0 left alone
    eco: 4 buffers before 4 endpoints, 0 left alone
    timing: eco full SS setup 70.4 ps, hold 29.0 ps, 0 hold endpoints under 12 ps
    timing: eco capture FF setup 793.7 ps, hold 12.0 ps, 0 hold endpoints under 12 ps

Sign-off
--------

Run ``sign_9`` passed every check, the four new faults that run outside a release included::

    PASS  electrical   25 of 25 items passed
    PASS  slack        108 of 108 items passed
    PASS  crossings    14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  faults       12 of 12 items passed
    SIGNOFF PASS cwb: 30 passed; not applicable: frozen, antenna, levels, record

=======  =================  ================
mode     worst setup (ps)   worst hold (ps)
=======  =================  ================
full     +74.6 (SS)         +11.99 (FF)
reduced  +340.7 (SS)        +11.99 (FF)
shift    +611.4 (SS)        +11.99 (FF)
capture  +611.4 (SS)        +11.99 (FF)
=======  =================  ================

The static drop was 1.23 mV (0.18%) on the worse rail, and total power over the full-load stretch 66.6 mW, 55.0
of it in the memories at their estimated figures. Sign-off's exceptions check notes the two-cycle path of
capture as one for the project to prove or assert, which the scan capture simulation's protocol assertion
does.

The DRC deck ran on 69 of the die's 345 windows, as for 2.0, and its 49,235 markers lie in the 14 rules that
stock blocks break too, which it does not judge. They are the classes of 2.0 but one: two GATE.ACTIVE.S.4 markers at abutting logic
cells (83.8, 52.3 um) stand where 2.0 had eleven GATE.S.1 markers elsewhere. The spare groups add markers of
classes 2.0 already had, in the kit's tie cells (112 LIG.LISD.S.7, 28 V0.S.1) and in the plain flop (27 V1.S.4,
26 LIG.S.4-5). The markers over decaps are of the grid's via rules (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2) and
M4 and M5 spacing, which lie over every kind of cell.

Own checks
----------

::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 324.7 ps, earliest 297.9 ps, skew 26.8 ps
    clock_report: capture clk_core from clk_scan, 11367 sinks, insertion 322.5 ps, skew 26.8 ps
    clock_report: capture clk_ctl from clk_scan, 213 sinks, insertion 315.1 ps, skew 18.0 ps
    FIGURE flops_spare 96
    PASS gated flops 98.67% (at least 95.0%)
    PASS SLVT cells 5.03% (at most 32.0%)
    FIGURE decap_leakage_mw 0.000106
    FIGURE idle_spare_leakage_mw 0.000082
    FIGURE load_stdcell_power_mw 11.4149
    FIGURE idle_stdcell_power_mw 0.5530
    PASS idle power 4.84% of full load (at most 15.0%)
    PASS 12719 scan enable pins on scan_en
    scan shift: 8 chains of 1,444 (1,442 in the last), PASS
    mode_switch_netlist SS: PASS (488.27 ps, 7.25 cycles; one short pulse on a lock clear, counted apart)
    mode_switch_netlist FF: PASS (488.23 ps, 7.25 cycles)
    mode_switch_netlist SS and FF, powerup_a to powerup_d: PASS

The scan capture simulation (run ``capture_2``, 8 patterns, seed 1, the three runs side by side) passed::

    scan_capture: runs took 535 s
    scan_capture SS: timing violations on synchronizer first stages: 0, elsewhere: 0
    scan_capture FF: timing violations on synchronizer first stages: 0, elsewhere: 0
    FIGURE capture_bits_SS 92343
    FIGURE capture_unknown_SS 57
    FIGURE capture_mismatches_SS 0
    FIGURE capture_mismatches_FF 0
    scan_capture: PASS

57 bits of 49 flops stay unknown in all three runs, as in ``capture_1`` on 2.0 (83 there, where the bench did
not run clk_full during the entry). They are compared as unknown and listed in the README.

Against 2.0
-----------

========================================  ====================  ====================
figure                                    2.0 (``layout_6``)    2.1 (this run)
========================================  ====================  ====================
cells after synthesis                     47,556                47,556
standard cells placed, no spares          52,895                52,553
spare cells                               none                  720 (84.7 um2, 0.93%)
decaps                                    none                  14,512 (2,308 um2, 35.1 pF at TT)
utilization at the start of placement     54.01%                54.28% (54.01% without the spares)
full-load standard-cell power             11.48 mW              11.41 mW
idle standard-cell power                  0.57 mW (4.99%)       0.553 mW (4.84%)
hold at FF, full/reduced/shift/capture    12.0/12.0/10.85/-     11.99 in each mode
setup, full (SS)                          +74.2 ps              +74.6 ps
clk_core insertion, full/reduced/shift    317.4/320.3/317.8     324.7/330.2/322.5 (capture 322.5)
clk_core skew                             31.9 ps               26.8 ps
clk_ctl insertion, full/reduced/shift     287.5/290.4/312.6     285.1/290.6/315.1 (capture 315.1)
hold ECO buffers                          106                   146
========================================  ====================  ====================

Both power figures are taken on the same window of the sustained workload, its middle 4 us (5,828 to
9,828 ns). The 2.1 figures include the spares' leakage (0.08 uW) and the decaps' estimated leakage (0.11 uW).
Placed cells fell by 342 although the spares and decaps took sites: the repair before routing inserted 1,453
hold buffers against 1,641 and 3,083 rebuffers against 3,193, while the hold ECO added 146 buffers against 106.
The clk_core insertion rose by about 7 ps, within its limit, and the skew fell.
