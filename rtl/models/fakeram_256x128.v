module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // read before write, whole-word write, output held while ce_in is low
`ifdef CWB_MEMORY_FAULTS
  // the testbench's faults act only on the instances that they name, and the others run as below
  integer fault_id;
  reg [7:0] fault_cell;
  reg [127:0] fault_read;
  reg [127:0] fault_write;

  initial fault_id = cwb_memory_fault::enrol($sformatf("%m"));

  // every enabled edge, an unknown enable included, is counted for the testbench's access checks
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      cwb_memory_fault::access(fault_id, we_in);
    end
  end

  always @(posedge clk) begin
    if (ce_in && !cwb_memory_fault::faulty(fault_id)) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      fault_cell = cwb_memory_fault::location(fault_id, addr_in);
      fault_read = cwb_memory_fault::observed(fault_id, fault_cell, {mem[fault_cell]});
      fault_write = cwb_memory_fault::stored(fault_id, fault_cell, {mem[fault_cell]}, {wd_in});
      rd_out <= fault_read[127:0];
      if (we_in) begin
        mem[fault_cell] <= fault_write[127:0];
      end
    end
  end
`else
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end
`endif

endmodule
