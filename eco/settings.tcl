# cells of the clock mux after the change, as the patch instantiates them
set eco_join_cell NAND3x2_ASAP7_75t_SL

# clock gates that become a latch and a NAND gate with the leg's clock inverted
set eco_inverting_gates {}

# leg gate, new inverter, the join pin that it drives and its net
set eco_leg_inverters {
  {u_clk.u_mux.u_full_leg.u_gate.u_icg u_clk.u_mux.u_full_inverter INVx2_ASAP7_75t_SL A u_clk.u_mux.full_gclk_n}
  {u_clk.u_mux.u_red_leg.u_gate.u_icg u_clk.u_mux.u_red_inverter INVx2_ASAP7_75t_SL B u_clk.u_mux.red_gclk_n}
  {u_clk.u_mux.u_scan_gate.u_icg u_clk.u_mux.u_scan_inverter INVx2_ASAP7_75t_SL C u_clk.u_mux.scan_gclk_n}
}

# The inverter sits at the gate and drives the long wire to the join, as the join drives the tree
# root, so that the slow pull-up of each clock edge sees a like load.
set eco_inverter_site gate

# The PLL outputs drive the clock pins at the transition of the constraints, so their port buffers
# come out.
set eco_port_buffers {clkbuf_0_clk_full clkbuf_0_clk_red}

# fill is cleared this far around each changed cell before it is legalized, in um
set eco_clear_halo 2.0
