`timescale 1ps / 1fs

`ifdef GATE_LEVEL
`include "probes.svh"
`endif

module mbist_netlist_tb;

  localparam realtime FULL_PERIOD = 976.5625;
  localparam realtime RED_PERIOD = 1627.604;
  // The kit's flops go unknown when clock and data leave X together, as at time zero, so the drawn
  // start state is set once the netlist has settled and the PLL clocks start well after it.
  localparam realtime START_TIME = 600.0;
  localparam realtime LATCH_RISE = 700.0;
  localparam realtime PLL_START = 1200.0;
  localparam int LOCK_CYCLES = 20;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 5130;
  // The run ends as a core reset whose input rose just before edge RUN_CYCLES, and in_ready is first
  // driven high on edge 5 after such a rise.
  localparam int READY_LOW_EDGES = RUN_CYCLES + 4;
  localparam int ACCESS_LIMIT = 64;
  localparam int POLL_LIMIT = 2000;
  localparam realtime TIME_LIMIT = 40.0e6;

  localparam logic [13:0] STATUS = 14'h0004;
  localparam logic [13:0] CONTROL = 14'h0008;
  localparam logic [13:0] MBIST_CONTROL = 14'h0060;
  localparam logic [13:0] MBIST_STATUS = 14'h0064;
  localparam logic [13:0] MBIST_FAIL = 14'h0068;
  localparam logic [13:0] REVISION = 14'h006C;
  localparam logic [13:0] CREDIT = 14'h0020;
  localparam int CHANNELS = 4;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0003;
  localparam logic [31:0] CREDIT_INIT_RESET = 32'h0000_0004;

  logic clk_full = 1'b0;
  logic clk_red = 1'b0;
  logic clk_sel = 1'b0;
  logic clk_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  wire clk_ctl_out;
  wire in_ready;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  cwb dut (
    .clk_full      (clk_full),
    .clk_red       (clk_red),
    .clk_scan      (1'b0),
    .clk_sel       (clk_sel),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .clk_rst_n     (clk_rst_n),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .clk_ctl_out   (clk_ctl_out),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (64'd0),
    .in_channel    (2'd0),
    .in_profile    (3'd0),
    .in_sof        (1'b0),
    .in_eof        (1'b0),
    .in_bytes      (3'd0),
    .in_room       (),
    .cw_valid      (),
    .cw_ready      (1'b1),
    .cw_data       (),
    .cw_channel    (),
    .cw_start      (),
    .cw_last       (),
    .cw_odd        (),
    .cw_credit     (4'd0),
    .ncp_valid     (),
    .ncp_ready     (1'b1),
    .ncp_data      (),
    .ncp_channel   (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  realtime core_period;
  int errors;
  int core_edges;
  int ctl_edge;
  bit watching;
  int ready_fall_edge = -1;
  int ready_rise_edge = -1;
  int ready_changes;
  string fault_case;
  logic [31:0] expected_status;
  logic [31:0] expected_fail;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.1f ps", message, $realtime);
      errors++;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic arm_fault(input string name, input int kind, input logic [7:0] address, input int bit_index,
                           input logic value, input int slot);
    int hits;
    hits = cwb_memory_fault::arm(name, kind, address, 8'd0, bit_index, value, slot);
    check(hits == 1, $sformatf("fault in %s not set, %0d macro models match", name, hits));
    $display("mbist: fault in %s: kind %0d, address 0x%02h, bit %0d, value %b", name, kind, address, bit_index, value);
  endtask

  // faults of each case, and the outcome that the specification gives for them
  task automatic set_case(input string name);
    expected_status = 32'h0000_0002;
    expected_fail = 32'h0000_0000;
    case (name)
      "none": ;

      // Element 0 writes solid zeros and element 1 reads upwards, so a bit stuck at 1 first fails on the
      // element 1 read of its address. Both banks fail on that read, so bank 2 is recorded with bit 17, the
      // lowest failing bit of the type, which is bank 5's, and the shared bit is set.
      "banks": begin
        arm_fault("u_qm.u_bank_2.u_macro", cwb_memory_fault::STUCK, 8'h5a, 40, 1'b1, 0);
        arm_fault("u_qm.u_bank_5.u_macro", cwb_memory_fault::STUCK, 8'h5a, 17, 1'b1, 1);
        expected_status = 32'h0024_0006;
        expected_fail = 32'h8212_115a;
      end

      // range-table RAM 0 (macro 9) recorded and RAM 1 failing on the same read
      "ranges": begin
        arm_fault("u_cap.u_range_0.u_macro", cwb_memory_fault::STUCK, 8'h80, 100, 1'b1, 0);
        arm_fault("u_cap.u_range_1.u_macro", cwb_memory_fault::STUCK, 8'h80, 3, 1'b1, 1);
        expected_status = 32'h0600_0006;
        expected_fail = 32'h8219_0380;
      end

      // A bit stuck at 0 passes element 1 and first fails when element 2 reads back the ones that element 1
      // wrote. Only one macro fails, so the shared bit stays 0.
      "single": begin
        arm_fault("u_qm.u_bank_3.u_macro", cwb_memory_fault::STUCK, 8'h21, 50, 1'b0, 0);
        expected_status = 32'h0008_0006;
        expected_fail = 32'h8023_3221;
      end

      default: check(1'b0, $sformatf("unknown fault case %s", name));
    endcase
  endtask

  // PLL clocks
  initial begin
    #(PLL_START);
    forever begin
      #(FULL_PERIOD / 2.0) clk_full = 1'b1;
      #(FULL_PERIOD / 2.0) clk_full = 1'b0;
    end
  end

  initial begin
    #(PLL_START + 211.0);
    forever begin
      #(RED_PERIOD / 2.0) clk_red = 1'b1;
      #(RED_PERIOD / 2.0) clk_red = 1'b0;
    end
  end

  // clk_core is the selected PLL clock. in_ready is read late in each cycle, after the output budget
  // and before the next edge's insertion delay, so a sample gives the value that the next edge sees.
  wire pll_clock = clk_sel ? clk_red : clk_full;

  always @(posedge pll_clock) begin
    core_edges++;
    #(0.9 * core_period);
    if (watching) begin
      if (in_ready !== 1'b1 && ready_fall_edge < 0) begin
        ready_fall_edge = core_edges;
        ready_changes++;
      end else if (in_ready === 1'b1 && ready_fall_edge >= 0 && ready_rise_edge < 0) begin
        ready_rise_edge = core_edges;
        ready_changes++;
      end else if (in_ready !== 1'b1 && ready_rise_edge >= 0) begin
        check(1'b0, "in_ready fell again after the run");
      end
    end
  end

  // Each control port step ends half a clk_ctl cycle after a rising edge of clk_ctl_out, where the outputs
  // of that edge are settled and the inputs for the next edge are set. The edge is numbered as the PLL
  // edge that it follows, since clk_ctl_out trails its PLL edge by less than a clk_core period.
  task automatic ctl_step();
    @(posedge clk_ctl_out);
    ctl_edge = core_edges;
    #(core_period);
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data, output int response_edge);
    int steps = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      ctl_step();
      steps++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && steps < ACCESS_LIMIT);
    check(steps < ACCESS_LIMIT, $sformatf("write of 0x%04h not accepted", address));
    ctl_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    steps = 0;
    while (s_axi_bvalid !== 1'b1 && steps < ACCESS_LIMIT) begin
      ctl_step();
      steps++;
    end
    check(steps < ACCESS_LIMIT, $sformatf("no response to the write of 0x%04h", address));
    check(s_axi_bresp === 2'b00, $sformatf("write of 0x%04h answered %b", address, s_axi_bresp));
    response_edge = ctl_edge;
    ctl_step();
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data, output int response_edge);
    int steps = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      ctl_step();
      steps++;
    end while (s_axi_arready !== 1'b1 && steps < ACCESS_LIMIT);
    check(steps < ACCESS_LIMIT, $sformatf("read of 0x%04h not accepted", address));
    ctl_step();
    s_axi_arvalid = 1'b0;
    steps = 0;
    while (s_axi_rvalid !== 1'b1 && steps < ACCESS_LIMIT) begin
      ctl_step();
      steps++;
    end
    check(steps < ACCESS_LIMIT, $sformatf("no response to the read of 0x%04h", address));
    check(s_axi_rresp === 2'b00, $sformatf("read of 0x%04h answered %b", address, s_axi_rresp));
    data = s_axi_rdata;
    response_edge = ctl_edge;
    ctl_step();
  endtask

  // Resets are driven at a falling edge of the PLL clock, half a period from the edges that take them, so
  // that the synchronizers see no recovery, removal or setup violation.
  task automatic pulse_reset(input bit core);
    @(negedge pll_clock);
    if (core) core_rst_n = 1'b0;
    else ctl_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge pll_clock);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (8) ctl_step();
  endtask

`ifdef GATE_LEVEL
  // drawn state of every flop, as silicon powers up
  task automatic set_start_state();
    int unsigned seed;
    bit drawn;
    bit held_value;
    int async_flops = 0;
    int held_flops = 0;
    if (!$value$plusargs("start_seed=%d", seed)) seed = 1;
`ifdef SIM_DEPOSIT
    void'($urandom(seed));
`define START_CELL(state) drawn = 1'($urandom); `SIM_DEPOSIT(state, drawn);
`include "start_cells.svh"
`undef START_CELL
`define START_LOW(state) `SIM_DEPOSIT(state, 1'b0);
`include "start_low.svh"
`undef START_LOW
`define START_ASYNC(name, state, clear, preset) \
    async_flops++; \
    if ($isunknown({clear, preset}) || (clear === 1'b0 && preset === 1'b0)) begin \
      check(1'b0, $sformatf("start state of %s with clear %b and set %b", name, clear, preset)); \
    end else if (clear === 1'b0 || preset === 1'b0) begin \
      held_value = clear === 1'b0; \
      `SIM_DEPOSIT(state, held_value); \
      held_flops++; \
      $display("start state: %s %s, as its held %s", name, held_value ? "cleared" : "set", held_value ? "clear" : "set"); \
    end
`include "start_async.svh"
`undef START_ASYNC
    $display("start state: %0d of %0d flops with a clear or set written in their held state", held_flops, async_flops);
`else
    check(1'b0, "the simulator was given no way to set a start state");
`endif
  endtask
`endif

  initial begin
    logic [31:0] value;
    int edge_seen;
    int response_edge;
    int done_edge;
    int last_busy_edge;
    int polls;
    realtime window_start;

    errors = 0;
    core_edges = 0;
    watching = 1'b0;
    ready_changes = 0;
    if (!$value$plusargs("clk_sel=%b", clk_sel)) clk_sel = 1'b0;
    if (!$value$plusargs("fault_case=%s", fault_case)) fault_case = "none";
    core_period = clk_sel ? RED_PERIOD : FULL_PERIOD;
    $display("mbist: %s mode, case %s", clk_sel ? "reduced" : "full", fault_case);

`ifdef GATE_LEVEL
    // gate latches rise from low with the supply
    force `FULL_LATCHED = 1'b0;
    force `RED_LATCHED = 1'b0;
    #(START_TIME);
    set_start_state();
    #(LATCH_RISE - START_TIME);
    release `FULL_LATCHED ;
    release `RED_LATCHED ;
`endif

    // The resets fall only once the start state is set, because a flop whose clear is already held
    // keeps a deposited one, which the clear of silicon would not let it hold.
    #(START_TIME);
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;

    // power-up: both PLLs run under clk_rst_n, then the core and control resets follow it
    wait (clk_red === 1'b1);
    repeat (LOCK_CYCLES) @(posedge clk_red);
    clk_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge pll_clock);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    ctl_step();
    polls = 0;
    do begin
      read_register(STATUS, value, edge_seen);
      polls++;
    end while (!(value[4] === 1'b0 && value[1:0] === 2'b11) && polls < 100 && errors == 0);
    $display("mbist: STATUS 0x%08h after %0d reads", value, polls);
    check(value[4] === 1'b0 && value[1:0] === 2'b11,
          $sformatf("STATUS 0x%08h after power-up, not out of reset, idle and switch_ready", value));
    read_register(CONTROL, value, edge_seen);
    check(value[0] === 1'b0, "CONTROL.enable set after power-up");
    read_register(MBIST_STATUS, value, edge_seen);
    check(value === 32'd0, $sformatf("MBIST_STATUS 0x%08h after power-up", value));
    read_register(MBIST_FAIL, value, edge_seen);
    check(value === 32'd0, $sformatf("MBIST_FAIL 0x%08h after power-up", value));

    // metal revision and credit counters after power-up
    read_register(REVISION, value, edge_seen);
    $display("mbist: REVISION 0x%08h after power-up", value);
    check(value === REVISION_VALUE,
          $sformatf("REVISION 0x%08h after power-up, not 0x%08h", value, REVISION_VALUE));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(CREDIT + 14'(4 * channel), value, edge_seen);
      $display("mbist: CREDIT[%0d] 0x%08h after power-up", channel, value);
      check(value === CREDIT_INIT_RESET,
            $sformatf("CREDIT[%0d] 0x%08h after power-up, not the CREDIT_INIT reset value 0x%08h", channel, value,
                      CREDIT_INIT_RESET));
    end
    while (in_ready !== 1'b1) ctl_step();
    repeat (4) ctl_step();
    if (errors != 0) finish_run();
    set_case(fault_case);

    // start
    window_start = $realtime;
    $display("mbist window from %0.0f fs", window_start * 1000.0);
    watching = 1'b1;
    write_register(MBIST_CONTROL, 32'd1, response_edge);

    // poll until done, with one STATUS read while the run holds the core
    polls = 0;
    last_busy_edge = -1;
    forever begin
      read_register(MBIST_STATUS, value, edge_seen);
      polls++;
      if (value[0] !== 1'b1) break;
      last_busy_edge = edge_seen;
      check(value[1] === 1'b0 && value[3] === 1'b0, $sformatf("MBIST_STATUS 0x%08h while busy", value));
      if (polls == 4) begin
        read_register(STATUS, value, edge_seen);
        check(value[4] === 1'b1 && value[1:0] === 2'b00,
              $sformatf("STATUS 0x%08h during the run, not core in reset, idle 0 and switch_ready 0", value));
      end
      if (polls >= POLL_LIMIT) break;
    end
    done_edge = edge_seen;
    if (polls == 1 && value === 32'd0) begin
      $error("MBIST_STATUS reads 0x00000000 after the start write, neither busy nor an outcome: no run");
      errors++;
      finish_run();
    end
    check(polls < POLL_LIMIT, $sformatf("MBIST_STATUS still busy after %0d reads", polls));
    $display("mbist: MBIST_STATUS 0x%08h at the end", value);
    check(value === expected_status,
          $sformatf("MBIST_STATUS 0x%08h at the end, not 0x%08h: busy %b, done %b, fail %b, refused %b, switched %b, macros %011b",
                    value, expected_status, value[0], value[1], value[2], value[3], value[4], value[26:16]));
    read_register(MBIST_FAIL, value, edge_seen);
    $display("mbist: MBIST_FAIL 0x%08h after the run", value);
    check(value === expected_fail,
          $sformatf("MBIST_FAIL 0x%08h after the run, not 0x%08h: valid %b, shared %b, background %b, element %0d, macro %0d, bit %0d, address 0x%02h",
                    value, expected_fail, value[31], value[25], value[24], value[22:20], value[19:16], value[14:8], value[7:0]));

    // the core leaves the run as after a core reset
    while (ready_rise_edge < 0 && $realtime - window_start < 2.0 * RUN_CYCLES * core_period) ctl_step();
    repeat (8) ctl_step();
    read_register(STATUS, value, edge_seen);
    check(value[4] === 1'b0 && value[1:0] === 2'b11,
          $sformatf("STATUS 0x%08h after the run, not out of reset, idle and switch_ready", value));
    read_register(MBIST_STATUS, value, edge_seen);
    check(value === expected_status, $sformatf("MBIST_STATUS 0x%08h on a second read after the run", value));

    // run length at the ports, and from the write response to the read that showed done
    check(ready_fall_edge >= 0 && ready_rise_edge > ready_fall_edge, "in_ready did not fall and rise around the run");
    check(ready_changes == 2, "in_ready changed more than twice around the run");
    $display("FIGURE mbist_ready_low_edges %0d", ready_rise_edge - ready_fall_edge);
    $display("FIGURE mbist_run_cycles %0d", ready_rise_edge - ready_fall_edge - (READY_LOW_EDGES - RUN_CYCLES));
    $display("FIGURE mbist_run_us %0.3f", (ready_rise_edge - ready_fall_edge - (READY_LOW_EDGES - RUN_CYCLES)) * core_period / 1.0e6);
    $display("FIGURE mbist_response_to_request_cycles %0d", ready_fall_edge - response_edge);
    check(ready_fall_edge == response_edge,
          $sformatf("request taken %0d edges after the edge at which s_axi_bvalid rose", ready_fall_edge - response_edge));
    $display("FIGURE mbist_response_to_done_cycles %0d", done_edge - response_edge);
    $display("FIGURE mbist_last_busy_to_done_cycles %0d", done_edge - last_busy_edge);
    $display("FIGURE mbist_polls %0d", polls);
    check(ready_rise_edge - ready_fall_edge == READY_LOW_EDGES,
          $sformatf("in_ready low for %0d edges, not %0d", ready_rise_edge - ready_fall_edge, READY_LOW_EDGES));
    // The read before the done read showed busy, so the done read may trail the end by one poll.
    check(done_edge - ready_fall_edge >= RUN_CYCLES,
          $sformatf("done read %0d cycles after edge 0, before the run can end", done_edge - ready_fall_edge));
    check(last_busy_edge >= 0, "no read showed busy");
    check(done_edge - ready_fall_edge <= RUN_CYCLES + (done_edge - last_busy_edge) + 16,
          $sformatf("done read %0d cycles after edge 0, later than one poll after the end", done_edge - ready_fall_edge));
    watching = 1'b0;

    // a control reset keeps the outcome
    pulse_reset(1'b0);
    read_register(MBIST_STATUS, value, edge_seen);
    check(value === expected_status, $sformatf("MBIST_STATUS 0x%08h after a control reset", value));
    read_register(MBIST_FAIL, value, edge_seen);
    check(value === expected_fail, $sformatf("MBIST_FAIL 0x%08h after a control reset", value));

    // A second request clears the outcome. Its first record is made hundreds of cycles later, so the read
    // right after the write response shows the cleared record.
    write_register(MBIST_CONTROL, 32'd1, response_edge);
    read_register(MBIST_STATUS, value, edge_seen);
    check(value === 32'h0000_0001, $sformatf("MBIST_STATUS 0x%08h after a second request", value));
    read_register(MBIST_FAIL, value, edge_seen);
    check(value === 32'd0, $sformatf("MBIST_FAIL 0x%08h after a second request", value));

    // a core reset stops that run and clears both
    pulse_reset(1'b1);
    while (in_ready !== 1'b1 && $realtime - window_start < 4.0 * RUN_CYCLES * core_period) ctl_step();
    read_register(STATUS, value, edge_seen);
    check(value[4] === 1'b0 && value[1:0] === 2'b11,
          $sformatf("STATUS 0x%08h after a core reset in a run, not out of reset, idle and switch_ready", value));
    read_register(MBIST_STATUS, value, edge_seen);
    check(value === 32'd0, $sformatf("MBIST_STATUS 0x%08h after a core reset in a run", value));
    read_register(MBIST_FAIL, value, edge_seen);
    check(value === 32'd0, $sformatf("MBIST_FAIL 0x%08h after a core reset in a run", value));
    finish_run();
  end

  initial begin
    #(TIME_LIMIT);
    $error("watchdog: no result after %0.0f ns", TIME_LIMIT / 1000.0);
    errors++;
    finish_run();
  end

endmodule
