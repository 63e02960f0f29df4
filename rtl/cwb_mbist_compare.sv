module cwb_mbist_compare #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] rdata,
  input  logic             even,
  input  logic             odd,
  output logic [WIDTH-1:0] mismatch,
  output logic             fail
);

  assign mismatch = rdata ^ {(WIDTH / 2){odd, even}};
  assign fail = |mismatch;

endmodule
