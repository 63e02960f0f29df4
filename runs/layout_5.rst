Layout of 2.0
=============

This run took the RTL of 2.0 (the clock mux with its power-up lock, the clk_full leg holding 12 cycles) and its
netlist with register-level gates through every stage to GDS, with the three changes that ``layout_4`` decided:
inverter pairs on the PLL pins, a buffer on clk_scan, and the hold ECO aiming at 11 ps. The whole sign-off of it
is run ``sign_5`` (with ``--record``), and the own checks ran on the same database.

Synthesis and outline
---------------------

The hold change added six flops: 47,556 cells and 11,610 registers with two circulants a cycle (1,169 gates over
9,689 bits, at most nine a gate). The outline was derived again from this netlist and fixed in the settings::

    floorplan: cells 7681.9 um2, scan growth 11550 flops 842.0 um2, macros 8778.0 um2, core 32040.6 um2
    floorplan: die 228.582 x 145.800 um, core 226.422 x 141.480 um
    global_place: utilization 54.01% at the start of placement

Layout
------

::

    cts: clk_full tree of clkbuf_0_clk_full and 4 leaves made an inverter pair
    cts: clk_red tree of clkbuf_0_clk_red and 3 leaves made an inverter pair
    cts: clk_scan drove 2 pins and now has clkbuf_0_clk_scan6415
    timing: route full SS setup 68.3 ps, hold 22.8 ps, 0 hold endpoints under 11 ps
    timing: route shift FF setup 804.1 ps, hold 7.9 ps, 37 hold endpoints under 11 ps
    eco: 36 buffers before 37 endpoints, 0 left alone
    timing: eco full FF setup 246.9 ps, hold 11.0 ps, 0 hold endpoints under 11 ps
    timing: eco shift FF setup 804.1 ps, hold 11.0 ps, 0 hold endpoints under 11 ps

The router left no violation. The slowest clk_core path in full mode at SS, against the plan:

=============================================  ===========  ============  ==========
stage of clk_core, slow corner                 budget (ps)  ``layout_4``  this run
=============================================  ===========  ============  ==========
block pin to the buffer after the mux          100          121.7         118.8
root clock gate                                30           47.3          42.3
trunk and branches to the register gates       150          105.5         109.4
register-level gate and its flop's pin         40           48.2          47.0
total, from the block pin                      350          322.8         317.4
=============================================  ===========  ============  ==========

::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 317.4 ps, earliest 285.5 ps, skew 31.9 ps
    clock_report: reduced clk_core from clk_core, 11367 sinks, insertion 320.3 ps, skew 31.9 ps
    clock_report: shift clk_core from clk_scan, 11367 sinks, insertion 317.8 ps, skew 31.9 ps
    clock_report: full clk_ctl from clk_ctl, 213 sinks, insertion 287.5 ps, skew 13.6 ps
    clock_report: reduced clk_ctl from clk_ctl, 213 sinks, insertion 290.4 ps, skew 13.6 ps
    clock_report: shift clk_ctl from clk_scan, 213 sinks, insertion 312.6 ps, skew 13.6 ps

The stage table of the clk_full leg, SS then FF::

    clkbuf_0_clk_full/Y        INVx11_ASAP7_75t_SL   11.24  14.18   2.94
    clkbuf_leaf_2_clk_full/Y   INVx5_ASAP7_75t_SL    10.68   8.60  -2.08
    FIGURE leg_fall_minus_rise_ps -0.01
    FIGURE mux_pulse_ps 488.27
    FIGURE leg_fall_minus_rise_ps 0.06
    FIGURE mux_pulse_ps 488.22

Own checks
----------

::

    FIGURE flops_root_gate_only 1764
    FIGURE flops_register_gate_only 114
    FIGURE flops_root_and_register_gate 9575
    PASS gated flops 98.67% (at least 95.0%)
    PASS SLVT cells 5.04% (at most 32.0%)
    FIGURE load_stdcell_power_mw 11.4743
    FIGURE idle_stdcell_power_mw 0.5723
    PASS idle power 4.99% of full load (at most 15.0%)
    scan shift: 8 chains of 1,444 (1,442 in the last), PASS
    mode_switch_netlist SS: PASS (488.27 ps, 7.25 cycles; one short pulse on a lock clear, counted apart)
    mode_switch_netlist SS powerup_a to powerup_d: PASS (488.27, 810.40, 488.27, 488.27 ps)
    mode_switch_netlist FF: PASS (488.21 ps, 7.11 cycles)
    mode_switch_netlist FF powerup_a to powerup_d: PASS (488.21, 811.39, 488.35, 488.21 ps)

The netlist runs draw every flop before the PLL clocks start (``powerup_b`` selects clk_red, so its shortest
phase is clk_red's). The same cases on the routed netlist of 1.1 fail: a 52.4 ps pulse at the mux output at SS
in ``powerup_a`` with 21,676 timing-check violations, and 486.9 ps in every full-rate cycle.

Sign-off
--------

Run ``sign_5`` passed every check (its configuration did not yet hold the two faults of the mux proof)::

    PASS  slack        81 of 81 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS cwb: 30 passed; not applicable: frozen, antenna, levels, record

Setup was +74.2 ps (full, SS) and the static drop 0.23%. Worst hold was +9.82 ps, in shift at FF from
``s_axi_wdata[8]`` to ``u_ctl.u_axi.access_wdata[8]``, where the flow had read +11.0 ps: sign-off took that
port's budget from a reference register whose clock arrives 1.2 ps later than the flow's. The 10 ps margin was
missed by 0.18 ps, so ``layout_6`` aims the hold ECO at 12 ps.

The CI proof passed on the synthesized and the placed netlist of this RTL::

    equiv: mux job exit 0 after 1 s
    equiv: divider job exit 0 after 0 s
    equiv: main job exit 0 after 18 s: ... assuming inputs held at constants: scan_en=0; the run starts from a reset
    equiv: PASS build/cwb/repair.v

The comparison with 1.1 is in ``layout_6``, the delivered database.
