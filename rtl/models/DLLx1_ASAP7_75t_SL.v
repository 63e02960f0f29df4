module DLLx1_ASAP7_75t_SL (
  Q,
  D,
  CLK
);

  output Q;
  input  D;
  input  CLK;

  reg Q;

  // open while CLK is low
  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
