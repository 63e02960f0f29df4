module cwb_clock_leg #(
  parameter logic SELECT_VALUE = 1'b0,
  parameter int HOLD_CYCLES = 6
) (
  input  logic clk,
  input  logic clk_sel,
  input  logic other_enable,
  input  logic other_latched,
  input  logic clk_rst_n,
  input  logic test_mode,
  output logic gclk_n,
  output logic enable,
  output logic latched,
  output logic stopping
);

  logic select_synced;
  logic other_on;
  logic run_synced;
  logic [HOLD_CYCLES-1:0] hold;
  logic keep;
  logic go_next;
  logic go;
  logic go_late;
  logic enable_next;

  // input synchronizers
  cwb_sync u_select_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clk_sel),
    .q     (select_synced)
  );

  cwb_sync u_other_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_enable),
    .q     (other_on)
  );

  cwb_sync u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clk_rst_n),
    .q     (run_synced)
  );

  // The leg keeps running for HOLD_CYCLES after clk_rst_n is seen low, so that
  // the core and control resets and the divider clear are clocked before it
  // stops. HOLD_CYCLES must exceed the divider's CLEAR_DELAY.
  always_ff @(posedge clk) begin
    hold <= {hold[HOLD_CYCLES-2:0], run_synced};
  end

  assign keep = run_synced | hold[HOLD_CYCLES-1];

  // start and stop
  assign go_next = (select_synced == SELECT_VALUE) & keep & ~test_mode;

  always_ff @(posedge clk) begin
    go <= go_next;
    go_late <= go;
  end

  assign enable_next = go_late & ~other_on;

  // Power-up lock: the other leg's gate latch clears this leg's enable at once while it holds a one,
  // so no start state of the flops lets both legs pass pulses. A leg that runs holds its latch at one,
  // so the other leg cannot take its enable; the latch that opens first with an enable wins, and if
  // both open together both enables clear while both clocks are low. In a switch the new leg takes
  // its enable two of its own cycles after the old enable fell, when the old latch is already closed
  // at zero, so the lock never acts there.
  always_ff @(posedge clk or posedge other_latched) begin
    if (other_latched) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // The gate's latch takes a new enable while clk is low, so the leg starts
  // and stops on whole pulses. The gate's output is inverted for the mux's NAND join.
  cwb_clock_gate_inverted u_gate (
    .clk    (clk),
    .enable         (enable),
    .gclk_n         (gclk_n),
    .enable_latched (latched)
  );

  // The stop notice is a flop of its own, high for the two cycles before the
  // last pulse. It is read in clk_core without a synchronizer, so it comes one
  // cycle ahead of enable and go_late adds that cycle to the stop.
  always_ff @(posedge clk) begin
    stopping <= enable_next & ~(go_next & go);
  end

endmodule
