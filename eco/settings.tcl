# cells of the clock mux after the change, as the patch instantiates them
set eco_join_cell NAND3x2_ASAP7_75t_SL

# Each leg's clock gate becomes a latch and a NAND gate whose output is the leg's clock inverted, so
# that the NAND's single PMOS pull-up carries the falling clock edge into the long wire to the join as
# the join's carries the rising edge into the tree root: clock gate, instance prefix, latch, NAND,
# the join pin that it drives and its net.
set eco_inverting_gates {
  {u_clk.u_mux.u_full_leg.u_gate.u_icg u_clk.u_mux.u_full_leg.u_gate DLLx1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL A u_clk.u_mux.full_gclk_n}
  {u_clk.u_mux.u_red_leg.u_gate.u_icg u_clk.u_mux.u_red_leg.u_gate DLLx1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL B u_clk.u_mux.red_gclk_n}
  {u_clk.u_mux.u_scan_gate.u_icg u_clk.u_mux.u_scan_gate DLLx1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL C u_clk.u_mux.scan_gclk_n}
}

# leg gate, new inverter, the join pin that it drives and its net
set eco_leg_inverters {}
set eco_inverter_site gate

# The clock pins keep their tree buffers, since an unbuffered pin's slow rising edge cost 2.2 ps at SS.
set eco_port_buffers {}

# clk_scan, which drove its leg's clock gate alone, now meets the latch and NAND of its leg and gets a
# buffer: pin, cell, instance and net
set eco_port_buffers_added {
  {clk_scan BUFx4_ASAP7_75t_SL clkbuf_0_clk_scan clknet_0_clk_scan}
}

# fill is cleared this far around each changed cell before it is legalized, in um
set eco_clear_halo 2.0

# tree buffers of the clock pins that change cell: instance and cell
set eco_port_buffer_cells {}
