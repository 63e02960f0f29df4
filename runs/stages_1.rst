Clock stages of 2.0 and 2.1
===========================

``make clock-path`` split the latest clk_core path in full mode at SS into the rows of the clock plan, on the
routed database of release 2.1 (``release_5``, equal to ``layout_11``) and, with ``CLOCK_DB`` and ``CLOCK_SPEF``
naming them, on the routed database and SPEF of release 2.0 (``release_3``, DEF checksum
``01ffcba4a25aa1f021a384814097e3f0``). The script follows the clk_full leg back from the latest sink that the
clock check finds, with late derates and sign-off's extraction.

2.1::

    clock_path: full clk_core at SS to u_qm.u_ingress.write_data\[0\]$_DFF_P_/CLK, 324.7 ps
    clock_path: u_clk.u_mux.u_join                               NAND3x2_ASAP7_75t_SL       81.1     24.1
    clock_path: u_clk.u_mux.u_core_buffer                        BUFx12f_ASAP7_75t_SL      116.3     16.9
    clock_path: clkbuf_0__012418_                                BUFx8_ASAP7_75t_SL        140.6     24.2
    clock_path: u_clk.u_gate_qm.u_icg                            ICGx2_ASAP7_75t_SL        177.4     36.8
    clock_path: clkbuf_leaf_13__012411_                          BUFx12f_ASAP7_75t_SL      280.2     30.4
    clock_path: clkbuf_leaf_38__012411_                          BUFx4_ASAP7_75t_SL        322.7     42.5

2.0::

    clock_path: full clk_core at SS to u_qm.complete_bytes\[5\]\[8\]$_SDFFE_PP0P_/CLK, 317.4 ps
    clock_path: u_clk.u_mux.u_join                               NAND3x2_ASAP7_75t_SL       81.2     24.5
    clock_path: u_clk.u_mux.u_core_buffer                        BUFx12f_ASAP7_75t_SL      118.7     19.2
    clock_path: u_clk.u_gate_qm.u_icg                            ICGx2_ASAP7_75t_SL        161.0     42.3
    clock_path: clkbuf_leaf_1__012411_                           BUFx12f_ASAP7_75t_SL      270.3     37.6
    clock_path: clockgate$_800                                   ICGx2_ASAP7_75t_L         316.4     46.0

=================================================  ======  =======  =======
stage of clk_core, slow corner                     budget  2.0      2.1
=================================================  ======  =======  =======
block pin to the buffer after the mux              100     118.7    116.3
root clock gate, with any tree buffer ahead of it  30      42.3     61.1
trunk and branches to the register-level gates     150     109.3    102.8
register-level gate or balancing buffer, and pin   40      47.0     44.5
total, from the block pin                          350     317.4    324.7
=================================================  ======  =======  =======

The 2.0 figures equal those of ``layout_5`` within 0.1 ps. On 2.1 the tree builder inserted a BUFx8 on the net
from the buffer after the mux to the root gates, which moved 24.2 ps into the root gate row. The latest sink
of 2.1 is an ungated register, so its last level is the balancing buffer. The total meets the 350 ps limit, and
the rows stay budgets: the plan is not changed.
