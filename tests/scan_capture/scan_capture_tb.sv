module scan_capture_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 10.0;
  // The tester drives every input at 55% of the period after the clk_scan rising edge, the end of the
  // input budget, and strobes scan_out at 45%, where the output budget begins.
  localparam realtime INPUT_OFFSET = 5.5;
  localparam realtime STROBE_OFFSET = 4.5;

  localparam realtime FULL_PERIOD = 0.9765625;
  localparam realtime RED_PERIOD = 1.6276042;
  localparam int FULL_CYCLES = 24;
  localparam int RED_CYCLES = 18;

  logic clk_full = 1'b0;
  logic clk_red = 1'b0;
  logic clk_scan = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic clk_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // functional inputs, drawn for each capture
  logic in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic [1:0] in_channel = '0;
  logic [2:0] in_profile = '0;
  logic in_sof = 1'b0;
  logic in_eof = 1'b0;
  logic [2:0] in_bytes = '0;
  logic cw_ready = 1'b0;
  logic [3:0] cw_credit = '0;
  logic ncp_ready = 1'b0;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;

  cwb dut (
    .clk_full      (clk_full),
    .clk_red       (clk_red),
    .clk_scan      (clk_scan),
    .clk_sel       (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_rst_n     (clk_rst_n),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .clk_ctl_out   (),
    .in_valid      (in_valid),
    .in_ready      (),
    .in_data       (in_data),
    .in_channel    (in_channel),
    .in_profile    (in_profile),
    .in_sof        (in_sof),
    .in_eof        (in_eof),
    .in_bytes      (in_bytes),
    .in_room       (),
    .cw_valid      (),
    .cw_ready      (cw_ready),
    .cw_data       (),
    .cw_channel    (),
    .cw_start      (),
    .cw_last       (),
    .cw_odd        (),
    .cw_credit     (cw_credit),
    .ncp_valid     (),
    .ncp_ready     (ncp_ready),
    .ncp_data      (),
    .ncp_channel   (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int longest;
  int patterns;
  int unsigned seed;
  bit [7:0] load [MAX_LENGTH];
  logic [MAX_LENGTH-1:0] unload [CHAINS];
  int cycle;
  int enable_cycle = -1;
  int strobe_cycle = -1;
  int protocol_errors;

  // The constraints time the path from scan_en to scan_out over two cycles, as the tester sets scan_en
  // a whole cycle before it strobes scan_out. Both sides are checked so that no strobe shares a cycle
  // with a change of scan_en.
  always @(scan_en) begin
    if (cycle > 0) begin
      enable_cycle = cycle;
      assert (strobe_cycle != cycle) else begin
        protocol_errors++;
        $error("scan_en changed in cycle %0d after a strobe of scan_out in it", cycle);
      end
    end
  end

  task automatic strobe(int bit_index);
    assert (enable_cycle != cycle) else begin
      protocol_errors++;
      $error("scan_out strobed in cycle %0d, in which scan_en changed", cycle);
    end
    strobe_cycle = cycle;
    for (int k = 0; k < CHAINS; k++) begin
      if (bit_index < length[k]) unload[k][bit_index] = scan_out[k];
    end
  endtask

  // One tester cycle: an optional clk_scan pulse at its start, an optional strobe, and the inputs of the
  // next cycle applied at the input offset.
  task automatic tester_cycle(bit pulse, int bit_index, bit [7:0] next_scan_in, logic next_scan_en,
                              bit next_functional);
    cycle++;
    fork
      if (pulse) begin
        clk_scan = 1'b1;
        #(PERIOD / 2);
        clk_scan = 1'b0;
      end
      if (bit_index >= 0) begin
        #(STROBE_OFFSET);
        strobe(bit_index);
      end
      begin
        #(INPUT_OFFSET);
        scan_in = next_scan_in;
        scan_en = next_scan_en;
        if (next_functional) draw_functional_inputs();
      end
      #(PERIOD);
    join
  endtask

  task automatic draw_functional_inputs();
    in_valid = 1'($urandom);
    in_data = {$urandom, $urandom};
    in_channel = 2'($urandom);
    in_profile = 3'($urandom);
    in_sof = 1'($urandom);
    in_eof = 1'($urandom);
    in_bytes = 3'($urandom);
    cw_ready = 1'($urandom);
    cw_credit = 4'($urandom);
    ncp_ready = 1'($urandom);
    s_axi_awaddr = 14'($urandom);
    s_axi_awvalid = 1'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_wvalid = 1'($urandom);
    s_axi_bready = 1'($urandom);
    s_axi_araddr = 14'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_rready = 1'($urandom);
  endtask

  task automatic draw_load();
    for (int t = 0; t < longest; t++) load[t] = 8'($urandom);
  endtask

  task automatic report_unload(int pattern);
    string bits;
    for (int k = 0; k < CHAINS; k++) begin
      bits = "";
      for (int b = 0; b < length[k]; b++) begin
        case (unload[k][b])
          1'b0: bits = {bits, "0"};
          1'b1: bits = {bits, "1"};
          default: bits = {bits, "x"};
        endcase
      end
      $display("unload %0d %0d %s", pattern, k, bits);
    end
  endtask

  // Load and unload overlap: the first bit of the earlier pattern is strobed in the cycle without a pulse
  // that follows the capture, and bit b after b shift edges. The bit for the first shift edge is applied
  // in that same cycle. With done set, the pass unloads only and ends with scan_en high.
  task automatic shift_pass(bit done);
    tester_cycle(1'b0, 0, load[0], 1'b1, 1'b0);
    for (int t = 1; t <= longest; t++) begin
      if (t < longest) begin
        tester_cycle(1'b1, t, load[t], 1'b1, 1'b0);
      end else if (!done) begin
        tester_cycle(1'b1, -1, 8'd0, 1'b0, 1'b1);
      end else begin
        tester_cycle(1'b1, -1, 8'd0, 1'b1, 1'b0);
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]))
        $fatal(1, "no +length%0d given", k);
      if (length[k] < 1 || length[k] > MAX_LENGTH)
        $fatal(1, "chain %0d length %0d out of range", k, length[k]);
      if (length[k] > longest) longest = length[k];
    end
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan capture: %0d patterns, seed %0d, longest chain %0d", patterns, seed, longest);

    // Entry as the integration notes give it: with every reset asserted, clk_full runs for 24 cycles and
    // then clk_red for 18, both stop low, test_mode is set with clk_scan low, and the resets are released.
    // A PLL clock that never runs here leaves its mux leg, and so switching, in the unknown power-up state.
    // The clocks take turns because the legs start unknown in this bench, and unknown pulses of both legs at
    // once made runt pulses on clk_core that fail width checks at SS. They start once the netlist has
    // settled from its inputs at time zero, so that no timing check sees that settling.
    cycle = 0;
    #(2 * PERIOD);
    repeat (FULL_CYCLES) begin
      #(FULL_PERIOD / 2) clk_full = 1'b1;
      #(FULL_PERIOD / 2) clk_full = 1'b0;
    end
    repeat (RED_CYCLES) begin
      #(RED_PERIOD / 2) clk_red = 1'b1;
      #(RED_PERIOD / 2) clk_red = 1'b0;
    end
    #(4 * PERIOD);
    test_mode = 1'b1;
    #(4 * PERIOD);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    #(INPUT_OFFSET);
    scan_en = 1'b1;
    #(PERIOD - INPUT_OFFSET);

    // set-up pulse, which clears the divider, then a cycle without a pulse as the first pass expects
    tester_cycle(1'b1, -1, 8'd0, 1'b1, 1'b0);
    draw_load();

    // each pass loads one pattern and unloads the capture of the one before
    for (int p = 0; p <= patterns; p++) begin
      shift_pass(p == patterns);
      if (p > 0) report_unload(p - 1);
      if (p == patterns) break;
      draw_load();

      // capture, with scan_en and the functional inputs set in the cycle before
      tester_cycle(1'b1, -1, 8'd0, 1'b1, 1'b0);
    end

    if (protocol_errors == 0) begin
      $display("SCAN CAPTURE PROTOCOL PASS");
    end else begin
      $display("SCAN CAPTURE PROTOCOL FAIL");
      $error("%0d strobes or scan_en changes out of protocol", protocol_errors);
    end
    $finish;
  end

endmodule
