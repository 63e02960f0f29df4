Clock mux ECO: duty cycle at the mux output
===========================================

Release 1.0 misses one target of the specification: on the routed netlist with its SDF delays, the shortest
pulse at the clock mux output is 466.97 ps at SS and 476.49 ps at FF, against at least 488 ps. The pulse is the
low phase of clk_full in every cycle. The limit lies 0.28 ps under half the clk_full period (488.28 ps), so the
clk_full leg must pass the falling clock edge within 0.28 ps of the rising one at both corners.

The ECO (``eco/``) changes the clock mux on the 1.0 routed database. Each design below was built by
``make eco`` from the 1.0 database, and its leg was measured by ``make eco-stages`` (``flow/clock_stages.tcl``)
on sign-off's extraction, with late delays at SS and early delays at FF as the gate-level run takes them from
the SDF. A table row gives the delay of one stage for the rising (^) and the falling (v) clock edge and their
difference; the low phase at the mux output is 488.28 ps less the sum of the differences. Pulse and switch
figures are those of ``make eco-mode-switch-netlist`` (SDF with five digits, 0.01 ps), except for the fourth
design, which was measured by its stage table alone. The table and the simulation agreed within 0.05 ps, and
within 0.18 ps for the second design, whose clock pin has no buffer.

Cause
-----
The 1.0 leg at SS (run ``layout_3``)::

    point                                    cell                   slew ^   slew v  delay ^  delay v   v - ^
    clk_full                                 port                   25.53r   24.17f
    clkbuf_0_clk_full/A                      BUFx12f_ASAP7_75t_SL   25.67r   24.31f     9.03     8.51   -0.51
    clkbuf_0_clk_full/Y                      BUFx12f_ASAP7_75t_SL   16.10r   14.62f    20.07    21.61    1.55
    u_clk.u_mux.u_full_leg.u_gate.u_icg/CLK  ICGx2_ASAP7_75t_SL     16.29r   14.83f     0.92     0.94    0.01
    u_clk.u_mux.u_full_leg.u_gate.u_icg/GCLK ICGx2_ASAP7_75t_SL     38.30r   29.17f    25.63    23.58   -2.05
    u_clk.u_mux.u_join/A                     OR3x4_ASAP7_75t_SL     39.19r   30.33f     3.19     3.15   -0.04
    u_clk.u_mux.u_join/Y                     OR3x4_ASAP7_75t_SL     14.21r   26.19f    24.55    46.90   22.36
    FIGURE leg_fall_minus_rise_ps 21.31
    FIGURE mux_pulse_ps 466.97

The OR3 cell is a NOR3 and an inverter. The falling clock edge raises the NOR3's output through three PMOS in
series, which in these cells are much weaker than the NMOS, so the OR falls 22.4 ps later than it rises. At FF the
same cell gives 12.2 ps of the leg's 11.8.

First design: inverted legs joined by a NAND (run mux_eco_1, commit a0d485c)
----------------------------------------------------------------------------
Each leg's gated clock is inverted beside the join and the legs are joined by a NAND3, so that every clock edge
passes one rising and one falling output. At SS::

    u_clk.u_mux.u_full_leg.u_gate.u_icg/GCLK ICGx2_ASAP7_75t_SL     54.71r   41.69f    30.40    26.79   -3.61
    u_clk.u_mux.u_full_inverter/Y            INVx2_ASAP7_75t_SL     25.37f   26.88r    13.44    17.06    3.61
    u_clk.u_mux.u_join/Y                     NAND3x2_ASAP7_75t_SL   29.52r   20.62f    18.45    10.68   -7.77
    FIGURE leg_fall_minus_rise_ps -6.83

The OR cell's 22.4 ps is gone, but the sign turns: the NAND3 rises through one PMOS and falls through three NMOS,
and its single PMOS pull-up into the tree root makes the rising edge 7.8 ps slower. The gate, which now drives
the long wire to the join, adds 3.6 ps the same way, and the inverter gives 3.6 ps back. At FF the leg reads
-1.73 ps.

Second design: no port buffers, inverters on the long wires (run mux_eco_2, commit 500550a)
-------------------------------------------------------------------------------------------
The clock pins drive their legs directly, as a PLL output would at the transition of the constraints, and each
inverter moves beside its gate, so that its PMOS pull-up carries the falling edge into the long wire to the join
as the NAND3's carries the rising edge into the tree root. At SS::

    clk_full                                 port                   54.85r   45.97f
    u_clk.u_mux.u_full_leg.u_gate.u_icg/CLK  ICGx2_ASAP7_75t_SL     56.09r   47.49f    25.17    22.97   -2.20
    u_clk.u_mux.u_full_leg.u_gate.u_icg/GCLK ICGx2_ASAP7_75t_SL     12.73r   10.92f    18.06    21.43    3.37
    u_clk.u_mux.u_full_inverter/Y            INVx2_ASAP7_75t_SL     35.80f   46.93r    16.37    20.47    4.10
    u_clk.u_mux.u_join/A                     NAND3x2_ASAP7_75t_SL   37.72f   48.40r     4.46     4.53    0.07
    u_clk.u_mux.u_join/Y                     NAND3x2_ASAP7_75t_SL   31.24r   24.77f    20.73    10.66  -10.06
    FIGURE leg_fall_minus_rise_ps -4.73

The inverter's pull-up gives back 4.1 ps, but the NAND3's share grows to -10.1 ps with the slower edges that
now reach it, and the unbuffered pin, whose driver rises more slowly than it falls, costs 2.2 ps. An inverter
cannot match the NAND's single PMOS at both corners: at FF the inverter gives 0.9 ps against the NAND's -4.7.

Third design: a latch and NAND gate in each leg (run mux_eco_3, commit e6b2f18)
-------------------------------------------------------------------------------
The table calls for a pull-up of the same kind as the join's on the falling edge. Each leg's clock gate becomes
its latch and a NAND2 (``cwb_clock_gate_inverted``), whose output is the gated clock inverted: the NAND2's single
PMOS carries the falling edge into the long wire to the join, the NAND3's carries the rising edge into the tree
root, and each edge passes one series-NMOS pull-down. The clock pins keep their buffers, since the second
design showed the unbuffered pin's cost. The scan leg is built the same way, and clk_scan, which now meets logic,
gets a BUFx4 buffer. At SS::

    clkbuf_0_clk_full/A                      BUFx12f_ASAP7_75t_SL   25.66r   24.31f     9.02     8.51   -0.51
    clkbuf_0_clk_full/Y                      BUFx12f_ASAP7_75t_SL   16.35r   14.72f    20.21    21.71    1.50
    u_clk.u_mux.u_full_leg.u_gate.u_nand/A   NAND2x2_ASAP7_75t_SL   16.54r   14.93f     0.92     0.92   -0.00
    u_clk.u_mux.u_full_leg.u_gate.u_nand/Y   NAND2x2_ASAP7_75t_SL   36.03f   50.20r    15.32    25.21    9.88
    u_clk.u_mux.u_join/A                     NAND3x2_ASAP7_75t_SL   37.59f   51.33r     4.02     4.07    0.05
    u_clk.u_mux.u_join/Y                     NAND3x2_ASAP7_75t_SL   37.82r   25.41f    20.70    10.64  -10.06
    FIGURE leg_fall_minus_rise_ps 0.85

The two NAND pull-ups cancel within 0.2 ps at SS and 0.01 ps at FF, which leaves the port buffer's stage
(+1.0 ps at SS, +0.1 ps at FF), whose BUFx12f falls 1.5 ps more slowly than it rises. The design gives 487.43 ps
at SS and 488.11 ps at FF. The delivered database adds the hold round below, after which the SS figure reads
486.91 ps: the hold buffer before each NAND2's latch input sharpens that input's edge, and the timer had
carried the slower latch-input transition to the NAND2's output, where it slowed the NAND3's rise by 0.5 ps. The
later figure is the one that the clock edge itself sees::

    u_clk.u_mux.u_full_leg.u_gate.u_nand/Y   NAND2x2_ASAP7_75t_SL   33.77f   50.20r    15.33    25.21    9.88
    u_clk.u_mux.u_join/Y                     NAND3x2_ASAP7_75t_SL   37.22r   25.41f    20.20    10.64   -9.56
    FIGURE leg_fall_minus_rise_ps 1.37

Fourth design: a balanced port buffer (run mux_eco_4)
-----------------------------------------------------
The third table calls for a port stage of about -0.4 ps at SS and 0 ps at FF. From the Liberty tables at the pin
buffer's load (8.5 to 11.2 fF), BUFx3_ASAP7_75t_SL has nearly equal rise and fall there, so it replaced the
BUFx12f of clk_full (``eco_port_buffer_cells`` in ``eco/settings.tcl``)::

    clkbuf_0_clk_full/Y                      BUFx3_ASAP7_75t_SL     42.82r   33.31f    31.64    31.04   -0.60
    u_clk.u_mux.u_full_leg.u_gate.u_nand/Y   NAND2x2_ASAP7_75t_SL   37.64f   53.36r    17.27    30.65   13.38
    u_clk.u_mux.u_join/Y                     NAND3x2_ASAP7_75t_SL   37.22r   26.08f    21.06    10.61  -10.44
    FIGURE leg_fall_minus_rise_ps 2.09

The buffer balanced, but its slower edges raised the NAND2's difference by 3.5 ps (2.1 ps at FF): the NAND2's
pull-up is about 0.16 ps slower for each picosecond of input transition. A stronger buffer sharpens the edge by
less than its own difference grows (in the Liberty tables BUFx16f and BUFx24 fall about 2.2 and 2.8 ps late at
this load), so the BUFx12f is kept and the fourth design was not carried further.

Figures
-------
========================  ===========  ===========  ===========  ===========  ======  ===========
figure                    1.0          first        second       third        fourth  delivered
========================  ===========  ===========  ===========  ===========  ======  ===========
shortest pulse, SS (ps)   466.97       481.40       483.37       487.43       486.19  486.91
shortest pulse, FF (ps)   476.49       486.55       485.48       488.11       486.31  488.11
switch, slower cycles     7.25         7.25         7.25         7.25         n/r     7.25
clk_core full (ps)        318.8/27.5   338.0/27.5   323.7/27.2   307.1/26.8   n/r     307.6/26.8
clk_core reduced (ps)     321.0/27.5   343.4/27.5   329.6/27.2   312.9/26.8   n/r     313.5/26.8
clk_core shift (ps)       297.4/27.5   312.4/27.5   310.0/27.2   292.7/26.8   n/r     313.3/26.8
clk_ctl, full/red./shift  271/273/284  290/296/300  276/282/297  259/265/280  n/r     260/266/301
========================  ===========  ===========  ===========  ===========  ======  ===========

clk_core gives insertion and skew from the block pin, mux included; the limits are 350 ps and 80 ps, and 420 ps
for clk_ctl insertion. The fourth design's pulses are stage-table figures (n/r: not run). The delivered shift
insertion includes the new clk_scan buffer. The clk_red leg reads 811.51 ps at SS and 811.24 ps at FF in the
delivered database (half its period is 813.80 ps), and clk_scan's pulses are 5 ns long.

Hold round and timing
---------------------
Changing the legs moved the port checks and added a clock gating check at each NAND2's latch input. On the
clock-changed database the hold margin of the 1.0 ECO (10 ps at FF) was missed by 16 endpoints, the worst at
7.4 ps (``s_axi_wdata`` into the control port in shift, and the three latch inputs at 8.1 to 8.3 ps). The hold
round (``flow/eco.tcl`` on the ECO's checkpoint) put one BUFx2 before each, and the delivered database reads::

    timing: eco full SS setup 50.1 ps, hold 25.1 ps, 0 hold endpoints under 10 ps
    timing: eco full FF setup 246.7 ps, hold 10.1 ps, 0 hold endpoints under 10 ps
    timing: eco reduced FF setup 411.5 ps, hold 10.1 ps, 0 hold endpoints under 10 ps
    timing: eco shift FF setup 783.1 ps, hold 10.1 ps, 0 hold endpoints under 10 ps

Sign-off of the ECO
-------------------
Two whole sign-offs of the ECO configuration failed before the delivered one. The first (run
``eco_sign_1``, the third design without its hold round) failed ``electrical``, which found clk_scan meeting
logic with no buffer once its leg's latch and NAND2 had replaced a clock-gate cell, and ``record``, which had no
figures for the configuration yet. The third design then gained the BUFx4 on clk_scan. The second
(``eco_sign_2``, with the hold round) failed ``frozen``, which found six cells of the 1.0 database moved::

    fail placement: 6 changes: hold7488 (was 133.002 3.78 R0, is 132.732 3.78 R0), hold7496 (was 127.656 3.24 R0,
    is 127.602 3.24 R0), input5368 (was 130.302 2.16 R0, is 130.248 2.16 R0), ... and 1 more

The hold round's legalization had made room for its buffers by moving neighbours. The round now holds every
placed cell but its own buffers (``ECO_KEEP_PLACED``), which leaves the 1.0 flow's own hold ECO as it was; the
1.0 database rebuilt to the same DEF, database and netlist checksums after the change. Run ``eco_sign_3`` is
the sign-off of the delivered database. Run ``full5`` signed off the rebuilt 1.0 database with the sign-off
settings split into ``signoff/cwb.common.toml``: SIGNOFF PASS, 31 checks, with the figures of ``release_1``.

Review of the change
--------------------
The delivered design was reviewed against its failing cases (``doc/design_review.rst``, LC5 and LC6). One fault
was shown. The SS run of ``make eco-mode-switch-netlist`` fails a second time, on 156 minimum-width violations
of clk_core flops at 1.30 and 6.19 ns::

    timing violation: $width mode_switch_netlist_tb.dut.u_qm.st_bytes[14]$_DFF_P_ at 1302.1 ps
    timing violation: $width mode_switch_netlist_tb.dut.u_qm.u_ingress.write_bytes[3]$_DFF_P_ at 1302.4 ps

The legs' enable flops have no reset, so both legs pass pulses until the enables settle, 12 cycles after
power-up with ``clk_rst_n`` low. The mux output then shows a low gap of 52.5 ps (1,047.6 to 1,100.1 ps), which
the NAND join passes to the leaves, where the OR join of 1.0 gave a 29 ps gap that died in the tree. The run
had stopped on its pulse errors before counting these violations; it now prints both counts in every case.
The gap lies in the power-up reset, which the integration notes now describe; no power-on clear of the legs was
added, and the run stays failing on it.

Outcome
-------
The delivered design meets the pulse limit at FF and misses it at SS by 1.09 ps (486.91 ps); the switch takes
7.25 cycles of the slower clock, within 8. What limits it is the clock pin's buffer stage, which falls 1.0 ps
later than it rises at SS, and the 0.3 ps by which the NAND2's pull-up into the leg wire is slower than the
NAND3's into the tree root. The miss and the power-up violations stand in ``signoff/pending`` under
``mode_switch_netlist``.
