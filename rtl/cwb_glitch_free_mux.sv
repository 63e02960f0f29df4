module cwb_glitch_free_mux (
  input  logic clk_full,
  input  logic clk_red,
  input  logic clk_scan,
  input  logic clk_sel,
  input  logic test_mode,
  input  logic clk_rst_n,
  output logic clk_core,
  output logic red_enable,
  output logic full_stopping,
  output logic red_stopping
);

  logic full_enable;
  logic full_latched;
  logic red_latched;
  logic full_gclk_n;
  logic red_gclk_n;
  logic scan_gclk_n;
  logic joined;

  // functional legs
  // The clk_full leg holds for 12 cycles. A reset that meets a switch from clk_red stops the red leg
  // through its select within 5 or 6 clk_core edges, and the red stop reaches this leg only after up to
  // 10 ns, so a hold of 6 would run out first and leave the core and control resets unclocked.
  cwb_clock_leg #(
    .SELECT_VALUE (1'b0),
    .HOLD_CYCLES  (12)
  ) u_full_leg (
    .clk          (clk_full),
    .clk_sel      (clk_sel),
    .other_enable  (red_enable),
    .other_latched (red_latched),
    .clk_rst_n     (clk_rst_n),
    .test_mode     (test_mode),
    .gclk_n        (full_gclk_n),
    .enable        (full_enable),
    .latched       (full_latched),
    .stopping      (full_stopping)
  );

  cwb_clock_leg #(
    .SELECT_VALUE (1'b1)
  ) u_red_leg (
    .clk          (clk_red),
    .clk_sel      (clk_sel),
    .other_enable  (full_enable),
    .other_latched (full_latched),
    .clk_rst_n     (clk_rst_n),
    .test_mode     (test_mode),
    .gclk_n        (red_gclk_n),
    .enable        (red_enable),
    .latched       (red_latched),
    .stopping      (red_stopping)
  );

  // Shift is entered and left with clk_rst_n asserted and clk_scan low, so the
  // scan leg needs no handshake with the functional legs.
  cwb_clock_gate_inverted u_scan_gate (
    .clk    (clk_scan),
    .enable         (test_mode),
    .gclk_n         (scan_gclk_n),
    .enable_latched ()
  );

  // Each leg comes inverted from its gate, so that the NAND join makes their OR. Every clock edge then
  // passes one rising and one falling output on its way to the mux output. An OR cell has a series
  // PMOS stack on the falling edge alone, which shortens the low phase of clk_full.
  NAND3x2_ASAP7_75t_SL u_join (
    .A (full_gclk_n),
    .B (red_gclk_n),
    .C (scan_gclk_n),
    .Y (joined)
  );

  BUFx12f_ASAP7_75t_SL u_core_buffer (
    .A (joined),
    .Y (clk_core)
  );

endmodule
