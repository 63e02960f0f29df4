module sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic [127:0] observation;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce && !test_mode)
  );

  // in test mode the macro is disabled and rdata shows its inputs instead, so no flop captures
  // unknown contents and every macro input reaches a flop in capture
  always_comb begin
    observation = wdata;
    observation[7:0] = wdata[7:0] ^ addr;
    observation[8] = wdata[8] ^ ce;
    observation[9] = wdata[9] ^ we;
  end

  assign rdata = test_mode ? observation : macro_rdata;

endmodule
