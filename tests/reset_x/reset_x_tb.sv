`timescale 1ps / 1fs

module reset_x_tb;

  localparam realtime FULL_PERIOD = 976.5625;
  localparam realtime RED_PERIOD = 1627.604;
  localparam logic [13:0] MBIST_STATUS = 14'h0064;
  localparam logic [13:0] MBIST_FAIL = 14'h0068;
  localparam logic [13:0] REVISION = 14'h006C;

  logic clk_full;
  logic clk_red;
  logic clk_scan;
  logic clk_sel;
  logic test_mode;
  logic scan_en;
  logic clk_rst_n;
  logic core_rst_n;
  logic ctl_rst_n;
  logic clk_ctl_out;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic [1:0] in_channel;
  logic [2:0] in_profile;
  logic in_sof;
  logic in_eof;
  logic [2:0] in_bytes;
  logic [3:0] in_room;
  logic cw_valid;
  logic cw_ready;
  logic [15:0] cw_data;
  logic [1:0] cw_channel;
  logic cw_start;
  logic cw_last;
  logic cw_odd;
  logic [3:0] cw_credit;
  logic ncp_valid;
  logic ncp_ready;
  logic [31:0] ncp_data;
  logic [1:0] ncp_channel;
  logic [13:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cwb dut (.*);

  int errors;
  bit after_reset;
  logic [11:0] control;
  logic [5:0] handshakes;

  assign handshakes = {in_ready, cw_valid, ncp_valid, s_axi_awready, s_axi_wready, s_axi_arready};
  assign control = {handshakes, s_axi_bvalid, s_axi_rvalid, in_room};

  // clocks
  initial begin
    clk_full = 1'b0;
    forever begin
      #(FULL_PERIOD / 2.0);
      clk_full = ~clk_full;
    end
  end

  initial begin
    clk_red = 1'b0;
    #211.0;
    forever begin
      #(RED_PERIOD / 2.0);
      clk_red = ~clk_red;
    end
  end

  // Handshake outputs are gated by the port resets, so they must be known
  // while a reset is in force as well.
  always @(negedge clk_full) begin
    if (!clk_rst_n || !core_rst_n || !ctl_rst_n) begin
      if ($isunknown(handshakes)) begin
        $error("handshake output unknown during reset at %0.1f ps: %b", $realtime, handshakes);
        errors++;
      end
    end
    if (after_reset) begin
      if ($isunknown(control) || $isunknown(clk_ctl_out)) begin
        $error("control output unknown at %0.1f ps: %b, clk_ctl_out %b", $realtime, control, clk_ctl_out);
        errors++;
      end
    end
  end

  // inputs change at the falling edge of clk_ctl_out, so each is sampled half a cycle later
  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    int unsigned edges;
    @(negedge clk_ctl_out);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    edges = 0;
    while (s_axi_arready !== 1'b1 && edges < 100) begin
      @(negedge clk_ctl_out);
      edges++;
    end
    @(negedge clk_ctl_out);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && edges < 100) begin
      @(negedge clk_ctl_out);
      edges++;
    end
    data = edges < 100 ? s_axi_rdata : 'x;
    @(negedge clk_ctl_out);
  endtask

  task automatic expect_register(string name, logic [13:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      $error("%s reads %h, expected %h, at %0.1f ps", name, data, expected, $realtime);
      errors++;
    end
  endtask

  // A self-test request taken after the release would hold in_ready at 0 for its run, or leave MBIST_STATUS
  // at refused.
  task automatic release_and_settle();
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (40) @(posedge clk_full);
    after_reset = 1'b1;
    repeat (200) @(posedge clk_full);
    if (in_ready !== 1'b1) begin
      $error("in_ready is %b 240 cycles after the release", in_ready);
      errors++;
    end
    expect_register("MBIST_STATUS", MBIST_STATUS, 32'h0);
    expect_register("MBIST_FAIL", MBIST_FAIL, 32'h0);
    expect_register("REVISION", REVISION, 32'h3);
  endtask

  initial begin
    errors = 0;
    after_reset = 1'b0;
    clk_scan = 1'b0;
    clk_sel = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_channel = '0;
    in_profile = '0;
    in_sof = 1'b0;
    in_eof = 1'b0;
    in_bytes = '0;
    cw_ready = 1'b1;
    cw_credit = '0;
    ncp_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;

    // power-up, with the three resets released together
    #50000.0;
    $display("power-up: mbist_start %b, request %b, control reset synchronizer %b", dut.u_ctl.u_registers.mbist_start,
             dut.u_mbist.request, dut.ctl_rst_n_sync);
    release_and_settle();

    // each reset alone, then all in reduced mode
    after_reset = 1'b0;
    core_rst_n = 1'b0;
    repeat (20) @(posedge clk_full);
    release_and_settle();
    after_reset = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (20) @(posedge clk_full);
    release_and_settle();
    after_reset = 1'b0;
    clk_rst_n = 1'b0;
    repeat (30) @(posedge clk_full);
    clk_sel = 1'b1;
    release_and_settle();

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
