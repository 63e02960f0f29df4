module cwb_clock_gate_inverted (
  input  logic clk,
  input  logic enable,
  output logic gclk_n,
  output logic enable_latched
);

  // The latch is open while clk is low, so the NAND passes whole high phases, inverted. Its single
  // PMOS pull-up carries the falling clock edge as the join's carries the rising one.
  DLLx1_ASAP7_75t_SL u_latch (
    .CLK (clk),
    .D   (enable),
    .Q   (enable_latched)
  );

  NAND2x2_ASAP7_75t_SL u_nand (
    .A (clk),
    .B (enable_latched),
    .Y (gclk_n)
  );

endmodule
