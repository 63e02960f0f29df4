First 2.0 layout
================

This run took the RTL of commit ``c57c09a`` (the 1.1 clock mux in ``rtl/`` with the power-up lock) and its
netlist with register-level clock gates (``synthesis_2``) through every stage to GDS, with the outline derived
anew, and ran the whole sign-off on it (``sign_4``, with ``--record``) and the own checks. It decided three
changes, which ``layout_5`` carries: the clock pins' trees, a buffer on clk_scan, and the hold ECO's aim.

Outline
-------

The floorplan step derived the outline from the scan-inserted netlist at 54% and about 1.6:1, with the edges,
pin order and macro arrangement of 1.1 placed by the same scripts::

    floorplan: cells 7669.2 um2, scan growth 11550 flops 842.0 um2, macros 8778.0 um2, core 32017.1 um2
    floorplan: die 228.474 x 145.800 um, core 226.314 x 141.480 um
    check_plan: utilization 54.00% at the start of placement
    check_plan: PASS

Clock tree
----------

The slowest clk_core path in full mode at SS, from the block pin (sign-off's extraction)::

    point                                   cell                  arrival (ps)
    clk_full                                port                      6.7
    clkbuf_0_clk_full/Y                     BUFx12f_ASAP7_75t_SL     26.6
    clkbuf_leaf_1_clk_full/Y                BUFx12f_ASAP7_75t_SL     43.8
    u_clk.u_mux.u_full_leg.u_gate.u_nand/Y  NAND2x2_ASAP7_75t_SL     59.6
    u_clk.u_mux.u_join/Y                    NAND3x2_ASAP7_75t_SL     85.1
    u_clk.u_mux.u_core_buffer/Y             BUFx12f_ASAP7_75t_SL    121.7
    u_clk.u_gate_qm.u_icg/GCLK              ICGx2_ASAP7_75t_SL      169.0
    three tree levels                       BUFx12f_ASAP7_75t_SL    274.5
    clockgate$_850/GCLK                     ICGx2_ASAP7_75t_R       322.4

=============================================  ===========  ===========
stage of clk_core, slow corner                 budget (ps)  read (ps)
=============================================  ===========  ===========
block pin to the buffer after the mux          100          121.7
root clock gate                                30           47.3
trunk and branches to the register gates       150          105.5
register-level gate                            40           47.8
total, from the block pin                      350          322.8
=============================================  ===========  ===========

The pin stage and the root gate each came out about 20 ps over their rows, because the tree builder put a
second level on each clock pin and a buffer between the join and the mux's buffer, and the root gate drives
16.6 fF with a 95 ps edge. Repair sized the register gates up to ICGx2 and ICGx3 in RVT and LVT, so the
clock path is no longer SLVT throughout. The trunk came out 45 ps under its row, and the total keeps 27 ps.

::

    clock_report: full clk_core from clk_core, 11367 sinks, insertion 322.8 ps, earliest 291.9 ps, skew 30.9 ps
    clock_report: reduced clk_core from clk_core, 11367 sinks, insertion 326.4 ps, skew 30.9 ps
    clock_report: shift clk_core from clk_scan, 11367 sinks, insertion 296.9 ps, skew 30.9 ps
    clock_report: full clk_ctl from clk_ctl, 213 sinks, insertion 295.1 ps, skew 9.0 ps

Gating and power
----------------

::

    FIGURE flops_total 11601
    FIGURE flops_root_gate_only 1764
    FIGURE flops_register_gate_only 114
    FIGURE flops_root_and_register_gate 9575
    PASS gated flops 98.72% (at least 95.0%)
    FIGURE load_stdcell_power_mw 11.5791
    FIGURE idle_stdcell_power_mw 0.5986
    PASS idle power 5.17% of full load (at most 15.0%)

The 114 flops behind a register gate alone are control registers on clk_ctl, which has no root gate. The
load window is the middle 4 us of the sustained workload (5,828 to 9,828 ns), the window of 1.1, since the
bench and its cases are unchanged.

Sign-off and own checks
-----------------------

Sign-off failed on one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan
    PASS  slack        81 of 81 items passed
    PASS  equiv        6 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF FAIL cwb (not signed off): 29 passed; failed: electrical

The tree builder left clk_scan, which drives only the scan leg's latch and NAND, without a tree. Worst hold
was +9.65 ps, in shift at FF from ``s_axi_wdata[3]`` to ``u_ctl.u_axi.access_wdata[3]``, where the flow's own
timing read +10.56 ps: sign-off takes the port budget from another reference register of the clock tree. The
ECO had aimed at 10 ps.

The mode switch on the routed netlist missed the pulse limit at both corners::

    clock_stages: clk_full leg at SS, fall minus rise 1.94 ps, mux pulse 486.34 ps
    clock_stages: clk_full leg at FF, fall minus rise -0.29 ps, mux pulse 487.99 ps

The two port buffers fall 2.6 ps later than they rise at SS and 0.3 ps at FF, and the NAND2 and NAND3 cancel
to -0.4 and -0.5 ps. Swapping the port trees' buffers for inverters on this database and reading the stage
table again gave these, with the routing as it was:

==================================  ========  ========
port tree, root and leaf cells      SS (ps)   FF (ps)
==================================  ========  ========
BUFx12f and BUFx12f (as built)      486.34    487.99
INVx8 and INVx8                     487.96    487.89
INVx11 and INVx11                   488.08    487.84
INVx13 and INVx8                    487.84    488.01
INVx11 and INVx6                    488.12    488.21
INVx11 and INVx5                    488.19    488.27
==================================  ========  ========

An inverter pair cancels its own rise and fall, and a smaller leaf than root moves the FF figure up while
the SS figure stays. NAND2x1 or NAND3x1 in the legs moved both corners the wrong way. ``layout_5`` builds the
pin trees as INVx11 and INVx5 pairs.

The same netlist run reported 205 timing-check violations outside the synchronizers, 200 of them minimum
width at flops behind register gates in the first 1.3 ns. The netlist started unknown apart from the legs, and
the kit's clock-gate model turns its latch unknown on a setup violation of its enable, so the gates passed
unknown pulses until the reset had cleared the enables. The bench now draws every flop but the divider before
the first clock edge, as silicon powers up.
