Delivered layout of 2.0
=======================

This run is ``layout_5`` with the hold ECO aiming at 12 ps instead of 11, so that sign-off, which takes the port
budgets from another reference register, keeps the 10 ps margin. Every stage before the ECO came out as in
``layout_5``. Its whole sign-off is run ``sign_6`` (with ``--record``), and the own checks ran on the same
database. It is the database of release 2.0.

::

    timing: route shift FF setup 804.1 ps, hold 7.9 ps, 105 hold endpoints under 12 ps
    eco: 105 buffers before 105 endpoints, 0 left alone
    eco: 1 buffers before 1 endpoints, 0 left alone
    timing: eco full SS setup 70.0 ps, hold 25.3 ps, 0 hold endpoints under 12 ps
    timing: eco full FF setup 246.0 ps, hold 12.0 ps, 0 hold endpoints under 12 ps
    timing: eco shift FF setup 804.1 ps, hold 12.0 ps, 0 hold endpoints under 12 ps

Sign-off
--------

Run ``sign_6`` passed every check, the two faults of the mux proof included::

    PASS  slack        81 of 81 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       9 of 9 items passed
    SIGNOFF PASS cwb: 30 passed; not applicable: frozen, antenna, levels, record

=======  =================  ================
mode     worst setup (ps)   worst hold (ps)
=======  =================  ================
full     +74.2 (SS)         +12.0 (FF)
reduced  +341.7 (SS)        +12.0 (FF)
shift    +648.1 (SS)        +10.85 (FF)
=======  =================  ================

The static drop was 1.63 mV (0.23%) on the worse rail, and total power over the full-load stretch 66.6 mW, 55.0
of it in the memories at their estimated figures.

Own checks
----------

::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 317.4 ps, earliest 285.5 ps, skew 31.9 ps
    clock_report: reduced clk_core from clk_core, 11367 sinks, insertion 320.3 ps, skew 31.9 ps
    clock_report: shift clk_core from clk_scan, 11367 sinks, insertion 317.8 ps, skew 31.9 ps
    clock_report: full clk_ctl from clk_ctl, 213 sinks, insertion 287.5 ps, skew 13.6 ps
    clock_report: reduced clk_ctl from clk_ctl, 213 sinks, insertion 290.4 ps, skew 13.6 ps
    clock_report: shift clk_ctl from clk_scan, 213 sinks, insertion 312.6 ps, skew 13.6 ps
    FIGURE flops_root_gate_only 1764
    FIGURE flops_register_gate_only 114
    FIGURE flops_root_and_register_gate 9575
    PASS gated flops 98.67% (at least 95.0%)
    PASS SLVT cells 5.04% (at most 32.0%)
    FIGURE load_stdcell_power_mw 11.4751
    FIGURE idle_stdcell_power_mw 0.5723
    PASS idle power 4.99% of full load (at most 15.0%)
    scan shift: 8 chains of 1,444 (1,442 in the last), PASS
    mode_switch_netlist SS: PASS (488.27 ps, 7.25 cycles; one short pulse on a lock clear, counted apart)
    mode_switch_netlist SS powerup_a to powerup_d: PASS (488.27, 810.41, 488.27, 488.27 ps)
    mode_switch_netlist FF: PASS (488.22 ps, 7.25 cycles)
    mode_switch_netlist FF powerup_a to powerup_d: PASS (488.22, 811.39, 488.35, 488.22 ps)

``powerup_b`` selects clk_red, so its shortest phase is clk_red's. The stage table of the clk_full leg reads a
difference of -0.01 ps between the falling and the rising edge at SS and 0.06 ps at FF.

Against 1.1
-----------

========================================  ====================  ===================
figure                                    1.1 (``release_2``)   2.0 (this run)
========================================  ====================  ===================
cells after synthesis                     59,702                47,556
registers                                 11,604                11,610
standard cells placed                     64,892                52,895
die                                       35,093 um2            33,327 um2
core                                      231.606 x 145.800     226.422 x 141.480
utilization at the start of placement     53.61%                54.01%
full-load standard-cell power             22.78 mW              11.48 mW
idle standard-cell power                  0.64 mW (2.83%)       0.57 mW (4.99%)
clk_core insertion, full/reduced/shift    307.6/313.5/313.3     317.4/320.3/317.8
clk_core skew                             26.8 ps               31.9 ps
clk_ctl insertion, full/reduced/shift     259.9/265.7/300.5     287.5/290.4/312.6
flops behind a clock gate                 97.74%                98.67%
shortest mux output pulse, SS and FF      486.91/488.11 ps      488.27/488.22 ps
========================================  ====================  ===================

Both power figures are taken on the same window of the sustained workload, its middle 4 us (5,828 to
9,828 ns), since the bench and its cases are unchanged. Idle power fell less than full load, so its share rose:
in the idle window of 1.1 every unit's root gate was already shut, and the register-level gates save power
only while the units run. The clock insertion rose by the register-level gate, within the plan.
