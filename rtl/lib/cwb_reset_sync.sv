module cwb_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic hold,
  output logic rst_n,
  output logic port_rst_n
);

  logic first_stage;
  logic second_stage;

  // The first stage clears at once so that the reset is taken even when the
  // clock was stopped while raw_rst_n was low (power-up, clock unit reset).
  // The second stage asserts and releases on clock edges only.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // hold asserts the reset on the next edge and releases it as the first stage would
  always_ff @(posedge clk) begin
    second_stage <= first_stage && !hold;
  end

  assign rst_n = second_stage;
  assign port_rst_n = second_stage & raw_rst_n;

endmodule
