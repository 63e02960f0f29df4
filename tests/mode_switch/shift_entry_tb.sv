`timescale 1ps / 1fs

module shift_entry_tb;

  localparam realtime SCAN_PERIOD = 10000.0;
  localparam int SHIFT_EDGES = 8;

  logic clk_full;
  logic clk_red;
  logic clk_scan;
  logic clk_sel;
  logic test_mode;
  logic clk_rst_n;
  logic core_rst_n;
  logic ctl_rst_n;
  logic idle;
  logic wake;
  logic clk_core;
  logic clk_ctl;
  logic clk_ctl_out;
  logic gclk_free;
  logic gclk_qm;
  logic gclk_cap;
  logic gclk_pk;
  logic gclk_bch;
  logic gclk_ldpc;
  logic gclk_eg;
  logic gclk_bank;
  logic gclk_link;
  logic gclk_range;
  logic core_rst_n_sync;
  logic core_port_rst_n;
  logic ctl_rst_n_sync;
  logic ctl_port_rst_n;
  logic switching;
  logic clock_select;
  logic core_in_reset;
  logic mbist_hold;
  logic mbist_active;
  logic mbist_rst_n;
  logic clock_reset;

  // no self-test run here
  assign mbist_hold = 1'b0;
  assign mbist_active = 1'b0;

  cwb_clock_reset dut (.*);

  int errors;
  int missed;
  bit setup_pulse = !$test$plusargs("no_setup_pulse");
  bit shifting;
  realtime last_core_rise;
  realtime last_ctl_rise;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s at %0.1f ps", message, $realtime);
      errors++;
    end
  endtask

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
  end

  always @(posedge clk_ctl) begin
    last_ctl_rise = $realtime;
  end

  always @(clk_core or clk_ctl) begin
    if (shifting && $isunknown({clk_core, clk_ctl})) begin
      check(1'b0, "clock unknown in shift");
    end
  end

  task automatic scan_pulse();
    clk_scan = 1'b1;
    #(SCAN_PERIOD / 2.0);
    clk_scan = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  initial begin
    errors = 0;
    missed = 0;
    shifting = 1'b0;
    last_core_rise = -1.0;
    last_ctl_rise = -1.0;

    // power-up with the PLL clocks idle and clk_rst_n low
    clk_full = 1'b0;
    clk_red = 1'b0;
    clk_scan = 1'b0;
    clk_sel = 1'b0;
    test_mode = 1'b0;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    idle = 1'b0;
    wake = 1'b0;

    // The divider flop has no reset, and with no clock since power-up it may hold either value. This
    // run takes the one that leaves clk_ctl high.
    force dut.u_divider.u_divider_flop.state = 1'b0;
    #1.0;
    release dut.u_divider.u_divider_flop.state;
    #20000.0;
    check(clk_core === 1'b0, "clk_core not low before shift");
    check(clk_ctl === 1'b1, "clk_ctl not high before shift, so the start state was not reached");

    // enter shift; scan_en is set at the chip's pins and does not reach the clock unit
    test_mode = 1'b1;
    #1000.0;
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    #1000.0;
    check(clk_ctl === 1'b1, "clk_ctl not high at the shift entry");
    shifting = 1'b1;

    // set-up pulse
    if (setup_pulse) begin
      scan_pulse();
      check(clk_ctl === 1'b0, "clk_ctl not low after the set-up pulse");
    end
    $display("shift entry %s the set-up pulse, clk_ctl %b before the first shift edge",
             setup_pulse ? "with" : "without", clk_ctl);

    // shift edges
    for (int edge_number = 1; edge_number <= SHIFT_EDGES; edge_number++) begin
      realtime edge_time;
      edge_time = $realtime;
      clk_scan = 1'b1;
      #1.0;
      check(last_core_rise == edge_time, $sformatf("clk_core missed shift edge %0d", edge_number));
      if (last_ctl_rise != edge_time) begin
        check(1'b0, $sformatf("clk_ctl missed shift edge %0d", edge_number));
        missed++;
      end
      #(SCAN_PERIOD / 2.0 - 1.0);
      clk_scan = 1'b0;
      #1.0;
      check(clk_core === 1'b0 && clk_ctl === 1'b0, $sformatf("clk_ctl not low with clk_core after shift edge %0d", edge_number));
      #(SCAN_PERIOD / 2.0 - 1.0);
    end

    $display("FIGURE shift_edges_missed_by_clk_ctl %0d", missed);
    if (errors == 0) begin
      $display("SHIFT ENTRY PASS");
    end else begin
      $display("SHIFT ENTRY FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
