`timescale 1ps / 1fs

`ifdef GATE_LEVEL
`include "probes.svh"
`include "start_points.svh"
// the kit's flops keep QN
`define WRITE_POINT(state, value) `SIM_DEPOSIT(state, !(value))
`else
`define CORE_ROOT dut.clk_core
`define MBIST_START dut.u_ctl.u_registers.mbist_start
`define REQUEST dut.u_mbist.request
`define CTL_SECOND dut.u_clk.u_ctl_reset.second_stage
`define CORE_SECOND dut.u_clk.u_core_reset.second_stage
`define MBIST_SECOND dut.u_clk.u_mbist_reset.second_stage
`define HALT_SECOND dut.u_clk.u_halt_sync.second_stage
`define PENDING dut.u_mbist.pending
`define RUN dut.u_mbist.run
`define DONE dut.u_mbist.done
`define REFUSED dut.u_mbist.refused
`define CTL_ENABLE dut.u_ctl.u_registers.ctl_enable
`define SWITCH_READY dut.u_idle.switch_ready
`define RUN_DELAY_0 dut.u_clk.u_divider.run_delay[0]
`define RUN_DELAY_1 dut.u_clk.u_divider.run_delay[1]
`define RUN_DELAY_2 dut.u_clk.u_divider.run_delay[2]
`define RUN_DELAY_3 dut.u_clk.u_divider.run_delay[3]
`define RUN_DELAY_4 dut.u_clk.u_divider.run_delay[4]
`ifdef CWB_START_DELAYED
`define START_DELAYED dut.u_mbist.start_delayed
`define START_DELAYED_STATE `START_DELAYED
`endif
`define MBIST_START_STATE `MBIST_START
`define REQUEST_STATE `REQUEST
`define CTL_SECOND_STATE `CTL_SECOND
`define CORE_SECOND_STATE `CORE_SECOND
`define HALT_SECOND_STATE `HALT_SECOND
`define CTL_ENABLE_STATE `CTL_ENABLE
`define RUN_DELAY_0_STATE `RUN_DELAY_0
`define RUN_DELAY_1_STATE `RUN_DELAY_1
`define RUN_DELAY_2_STATE `RUN_DELAY_2
`define RUN_DELAY_3_STATE `RUN_DELAY_3
`define RUN_DELAY_4_STATE `RUN_DELAY_4
`define WRITE_POINT(state, value) `SIM_DEPOSIT(state, value)
`endif

module powerup_tb;

  localparam realtime FULL_PERIOD = 976.5625;
  localparam realtime RED_PERIOD = 1627.604;
  // The kit's flops go unknown when clock and data leave X together, as at time zero, so the start state
  // is written once the netlist has settled, and the PLL clocks start well after it.
  localparam realtime START_TIME = 600.0;
  localparam realtime LATCH_RISE = 700.0;
  localparam realtime RESET_FALL = 800.0;
  localparam realtime PLL_START = 1200.0;
  localparam int LOCK_CYCLES = 20;

  // Bounds in edges of the selected PLL clock after the release, edge 1 being the first. The leg starts
  // on edge 6 (two synchronizer stages, go, go_late and the enable flop), so clk_core edge E1 is PLL edge
  // 6. The core reset ends at E2 (edge 7), and in_ready rises on edge 10. The halt synchronizer releases
  // at E2 and the five stages of run_delay let the divider toggle from E8, so clk_ctl rises at E8, E10
  // and E12 (C1 to C3) at the latest. It rises earlier where clk_core did not run during the reset and
  // run_delay still holds ones. The control reset ends at C2, a read offered at the release is accepted at
  // C3 (edge 17) and answered at C6 (edge 23). Each bound adds one edge for a release that lands close to
  // an edge.
  localparam int CORE_RESET_END = 7;
  localparam int READY_EDGE = 11;
  // in_room follows the control registers one clk_core edge after the control reset ends at C2 (edge 15)
  localparam int ROOM_EDGE = 17;
  localparam int ACCEPT_EDGE = 18;
  localparam int ANSWER_EDGE = 24;
  localparam int ACCESS_LIMIT = 64;
  localparam int TRACE_EDGES = 24;

  localparam logic [13:0] STATUS = 14'h0004;
  localparam logic [13:0] CONTROL = 14'h0008;
  localparam logic [13:0] CREDIT = 14'h0020;
  localparam logic [13:0] MBIST_STATUS = 14'h0064;
  localparam logic [13:0] MBIST_FAIL = 14'h0068;

  logic clk_full = 1'b0;
  logic clk_red = 1'b0;
  logic clk_sel = 1'b0;
  logic clk_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  wire clk_ctl_out;
  wire in_ready;
  wire [3:0] in_room;
  wire cw_valid;
  wire ncp_valid;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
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
    .in_room       (in_room),
    .cw_valid      (cw_valid),
    .cw_ready      (1'b1),
    .cw_data       (),
    .cw_channel    (),
    .cw_start      (),
    .cw_last       (),
    .cw_odd        (),
    .cw_credit     (4'd0),
    .ncp_valid     (ncp_valid),
    .ncp_ready     (1'b1),
    .ncp_data      (),
    .ncp_channel   (),
    .s_axi_awaddr  (14'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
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
  realtime release_time;
  realtime window;
  real phase_full;
  real phase_red;
  bit unknown_start;
  // edges of the selected PLL clock from clk_rst_n to core_rst_n and ctl_rst_n, which move every bound
  int gap;
  bit released;
  int errors;
  int edges;
  int ctl_edge;
  int ctl_edges = 0;
  int ready_edge = -1;
  int room_edge = -1;
  int accept_edge = -1;
  int answer_edge = -1;
  // a port check that fails on many edges is reported at its first edge and counted
  int port_faults[string];

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.1f ps", message, $realtime);
      errors++;
    end
  endtask

  // a value that must be known and equal to the expected one
  function automatic string judge(input logic [31:0] value, input logic [31:0] expected, input logic [31:0] mask);
    if ($isunknown(value & mask)) return "unknown";
    if ((value & mask) !== (expected & mask)) return "wrong";
    return "";
  endfunction

  task automatic finish_run();
    foreach (port_faults[kind]) $display("powerup: %s failed on %0d edges", kind, port_faults[kind]);
    $display("FIGURE ready_edge %0d", ready_edge);
    $display("FIGURE room_edge %0d", room_edge);
    $display("FIGURE accept_edge %0d", accept_edge);
    $display("FIGURE answer_edge %0d", answer_edge);
    if (errors == 0) begin
      $display("POWERUP PASS");
    end else begin
      $display("POWERUP FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // PLL clocks, low until they start
  initial begin
    #(PLL_START);
    forever begin
      #(FULL_PERIOD / 2.0) clk_full = 1'b1;
      #(FULL_PERIOD / 2.0) clk_full = 1'b0;
    end
  end

  realtime red_start;

  initial begin
    wait (red_start > 0.0);
    #(red_start);
    forever begin
      #(RED_PERIOD / 2.0) clk_red = 1'b1;
      #(RED_PERIOD / 2.0) clk_red = 1'b0;
    end
  end

  wire pll_clock = clk_sel ? clk_red : clk_full;

  // The release lies phase_full of a clk_full period after a rising edge of clk_full, and phase_red of a
  // clk_red period after one of clk_red, once clk_red has run LOCK_CYCLES.
  task automatic place_release();
    realtime first_full;
    realtime offset;
    int cycles;
    first_full = PLL_START + FULL_PERIOD / 2.0;
    cycles = $ceil((RED_PERIOD * (LOCK_CYCLES + 2)) / FULL_PERIOD);
    release_time = first_full + cycles * FULL_PERIOD + phase_full * FULL_PERIOD;
    offset = release_time - PLL_START - RED_PERIOD / 2.0 - phase_red * RED_PERIOD;
    red_start = PLL_START + (offset - $floor(offset / RED_PERIOD) * RED_PERIOD);
    $display("powerup: release at %0.1f ps, phase %0.3f of clk_full and %0.3f of clk_red, clk_red from %0.1f ps",
             release_time, phase_full, phase_red, red_start);
  endtask

`ifdef GATE_LEVEL
  // drawn state of every flop, as silicon powers up
  task automatic set_start_state(input int unsigned seed);
    bit drawn;
    bit held_value;
    int async_flops = 0;
    int held_flops = 0;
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
    end
`include "start_async.svh"
`undef START_ASYNC
    $display("start state: seed %0d, %0d of %0d flops with a clear or set written in their held state", seed,
             held_flops, async_flops);
`else
    check(1'b0, "the simulator was given no way to set a start state");
`endif
  endtask
`endif

  // named start values, written over the draw
  task automatic set_named_start();
    int value;
`ifdef SIM_DEPOSIT
    if ($value$plusargs("mbist_start=%d", value)) `WRITE_POINT(`MBIST_START_STATE, value[0]);
    if ($value$plusargs("request=%d", value)) `WRITE_POINT(`REQUEST_STATE, value[0]);
    if ($value$plusargs("ctl_second=%d", value)) `WRITE_POINT(`CTL_SECOND_STATE, value[0]);
    if ($value$plusargs("ctl_enable=%d", value)) `WRITE_POINT(`CTL_ENABLE_STATE, value[0]);
    if ($value$plusargs("core_second=%d", value)) `WRITE_POINT(`CORE_SECOND_STATE, value[0]);
`ifdef START_DELAYED_STATE
    if ($value$plusargs("start_delayed=%d", value)) `WRITE_POINT(`START_DELAYED_STATE, value[0]);
`endif
    // run_delay and the halt synchronizer set when clk_ctl first rises after the release: E8 with all at 0
    if ($value$plusargs("run_delay=%b", value)) begin
      `WRITE_POINT(`RUN_DELAY_0_STATE, value[0]);
      `WRITE_POINT(`RUN_DELAY_1_STATE, value[1]);
      `WRITE_POINT(`RUN_DELAY_2_STATE, value[2]);
      `WRITE_POINT(`RUN_DELAY_3_STATE, value[3]);
      `WRITE_POINT(`RUN_DELAY_4_STATE, value[4]);
    end
    if ($value$plusargs("halt_second=%d", value)) `WRITE_POINT(`HALT_SECOND_STATE, value[0]);
    if ($test$plusargs("quiet_legs")) begin
`ifdef GATE_LEVEL
`define QUIET_LEG(state) `SIM_DEPOSIT(state, 1'b1);
`include "quiet_legs.svh"
`undef QUIET_LEG
`else
`define QUIET_LEG(leg) \
      `SIM_DEPOSIT(dut.u_clk.u_mux.leg.hold, 0); \
      `SIM_DEPOSIT(dut.u_clk.u_mux.leg.go, 1'b0); \
      `SIM_DEPOSIT(dut.u_clk.u_mux.leg.go_late, 1'b0); \
      `SIM_DEPOSIT(dut.u_clk.u_mux.leg.enable, 1'b0); \
      `SIM_DEPOSIT(dut.u_clk.u_mux.leg.stopping, 1'b0); \
      `SIM_DEPOSIT(dut.u_clk.u_mux.leg.u_run_sync.first_stage, 1'b0); \
      `SIM_DEPOSIT(dut.u_clk.u_mux.leg.u_run_sync.second_stage, 1'b0);
      `QUIET_LEG(u_full_leg)
      `QUIET_LEG(u_red_leg)
`undef QUIET_LEG
`endif
      $display("start state: the flops of the legs cleared");
    end
`else
    check(!($test$plusargs("quiet_legs") || $test$plusargs("mbist_start") || $test$plusargs("request") ||
            $test$plusargs("ctl_second") || $test$plusargs("ctl_enable") || $test$plusargs("core_second") ||
            $test$plusargs("start_delayed") || $test$plusargs("run_delay") || $test$plusargs("halt_second")),
          "the simulator was given no way to set a start state");
`endif
  endtask

  // clock edges while the resets are held, which clear the synchronizers' second stages
  int core_edges_before;
  int ctl_edges_before;

  always @(posedge `CORE_ROOT) if (!released && $realtime > LATCH_RISE) core_edges_before++;
  always @(posedge clk_ctl_out) if (!released && $realtime > LATCH_RISE) ctl_edges_before++;

  function automatic string trace_line();
    string line;
    line = $sformatf("mbist_start %b request %b ctl_second %b mbist_second %b core_second %b halt_second %b",
                     `MBIST_START, `REQUEST, `CTL_SECOND, `MBIST_SECOND, `CORE_SECOND, `HALT_SECOND);
    line = {line, $sformatf(" run_delay %b", {`RUN_DELAY_4, `RUN_DELAY_3, `RUN_DELAY_2, `RUN_DELAY_1, `RUN_DELAY_0})};
`ifdef START_DELAYED
    line = {line, $sformatf(" start_delayed %b", `START_DELAYED)};
`endif
    line = {line, $sformatf(" pending %b run %b done %b refused %b ctl_enable %b switch_ready %b clk_ctl %b",
                            `PENDING, `RUN, `DONE, `REFUSED, `CTL_ENABLE, `SWITCH_READY, clk_ctl_out)};
    return line;
  endfunction

  // the self-test flags on their way out of reset, one line an edge
  always @(posedge pll_clock) begin
    if (released && edges <= TRACE_EDGES) begin
      #(0.9 * core_period);
      $display("trace edge %0d: %s", edges, trace_line());
    end
  end

  always @(posedge `PENDING) begin
    if (released && `PENDING === 1'b1) $display("mbist: request taken, pending from edge %0d", edges);
  end

  always @(posedge `RUN) begin
    if (released && `RUN === 1'b1) $display("mbist: run started at edge %0d", edges);
  end

  always @(posedge `REFUSED) begin
    if (released && `REFUSED === 1'b1) $display("mbist: request refused at edge %0d", edges);
  end

  always @(posedge `DONE) begin
    if (released && `DONE === 1'b1) $display("mbist: run done at edge %0d", edges);
  end

  // the block's nets from the release, for a trace of unknowns
  initial begin
    string vcd;
    if ($value$plusargs("vcd=%s", vcd)) begin
      wait (released);
      $dumpfile(vcd);
      $dumpvars(1, dut);
      wait (edges >= 4 * TRACE_EDGES);
      $dumpoff;
    end
  end

  task automatic port_check(input bit condition, input string kind, input string message);
    if (!condition) begin
      if (!port_faults.exists(kind)) begin
        port_faults[kind] = 0;
        check(1'b0, $sformatf("%s at edge %0d", message, edges));
      end else begin
        errors++;
      end
      port_faults[kind]++;
    end
  endtask

  // The control reset ends on the second clk_ctl_out edge after the release, whenever the divider starts,
  // so the AXI outputs must read 0 up to the third.
  always @(posedge clk_ctl_out) begin
    if (released) ctl_edges++;
  end

  // ports after the release, read late in each cycle, as the next edge sees them
  always @(posedge pll_clock) begin
    if (released) begin
      edges++;
      #(0.9 * core_period);
      port_check(cw_valid === 1'b0 && ncp_valid === 1'b0, "stream valid",
                 $sformatf("cw_valid %b, ncp_valid %b, not 0", cw_valid, ncp_valid));
      if (in_ready === 1'b1 && ready_edge < 0) ready_edge = edges;
      if (in_room === 4'hf && room_edge < 0) room_edge = edges;
      if (edges <= CORE_RESET_END) begin
        port_check(in_ready === 1'b0, "in_ready early",
                   $sformatf("in_ready %b before the core reset has ended", in_ready));
      end
      if (edges >= READY_EDGE + gap) begin
        port_check(in_ready === 1'b1, "in_ready", $sformatf("in_ready %b, not 1", in_ready));
      end
      if (edges >= ROOM_EDGE + gap) begin
        port_check(in_room === 4'hf, "in_room", $sformatf("in_room %b, not the reset value 1111", in_room));
      end
      if (ctl_edges < 3) begin
        port_check({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === 5'd0, "AXI early",
                   $sformatf("AXI awready %b wready %b bvalid %b arready %b rvalid %b %s", s_axi_awready,
                             s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                             "before the control reset has ended"));
      end
      if (edges >= ACCEPT_EDGE + gap) begin
        port_check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                                s_axi_rresp}) && !(s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)), "AXI unknown",
                   $sformatf("AXI outputs unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b %s %b",
                             s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                             "rresp", s_axi_rresp));
        port_check({s_axi_awready, s_axi_wready, s_axi_bvalid} === 3'd0, "AXI write",
                   "write channel active with no write offered");
      end
    end
  end

  // Each control port step ends half a clk_ctl cycle after a rising edge of clk_ctl_out, where the outputs
  // of that edge are settled and the inputs for the next edge are set.
  task automatic ctl_step();
    @(posedge clk_ctl_out);
    ctl_edge = edges;
    #(core_period);
  endtask

  // a read whose address may already be offered, with the PLL edges of its acceptance and answer
  task automatic read_register(input logic [13:0] address, output logic [31:0] data, output bit answered);
    int steps = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    answered = 1'b0;
    data = 'x;
    do begin
      ctl_step();
      steps++;
    end while (s_axi_arready !== 1'b1 && steps < ACCESS_LIMIT);
    if (steps >= ACCESS_LIMIT) begin
      check(1'b0, $sformatf("read of 0x%04h not accepted (arready %b)", address, s_axi_arready));
      return;
    end
    if (accept_edge < 0) accept_edge = ctl_edge;
    ctl_step();
    s_axi_arvalid = 1'b0;
    steps = 0;
    while (s_axi_rvalid !== 1'b1 && steps < ACCESS_LIMIT) begin
      ctl_step();
      steps++;
    end
    if (steps >= ACCESS_LIMIT) begin
      check(1'b0, $sformatf("no response to the read of 0x%04h (rvalid %b)", address, s_axi_rvalid));
      return;
    end
    if (answer_edge < 0) answer_edge = ctl_edge;
    check(s_axi_rresp === 2'b00, $sformatf("read of 0x%04h answered %b", address, s_axi_rresp));
    data = s_axi_rdata;
    answered = 1'b1;
    ctl_step();
  endtask

  task automatic read_expect(input logic [13:0] address, input string name, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] value;
    bit answered;
    string verdict;
    read_register(address, value, answered);
    if (!answered) return;
    $display("powerup: %s 0x%08h at edge %0d", name, value, ctl_edge);
    verdict = judge(value, expected, mask);
    check(verdict == "", $sformatf("%s read 0x%08h, %s against 0x%08h under mask 0x%08h", name, value, verdict,
                                   expected, mask));
  endtask

  initial begin
    int unsigned seed;
    real window_ns;

    errors = 0;
    edges = 0;
    released = 1'b0;
    if (!$value$plusargs("clk_sel=%b", clk_sel)) clk_sel = 1'b0;
    if (!$value$plusargs("phase_full=%f", phase_full)) phase_full = 0.25;
    if (!$value$plusargs("phase_red=%f", phase_red)) phase_red = 0.25;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 1000.0;
    window = window_ns * 1000.0;
    unknown_start = $test$plusargs("unknown");
    if (!$value$plusargs("release_gap=%d", gap)) gap = 0;
    core_period = clk_sel ? RED_PERIOD : FULL_PERIOD;
    place_release();
    $display("powerup: %s mode, %s start", clk_sel ? "reduced" : "full", unknown_start ? "unknown" : "drawn");

`ifdef GATE_LEVEL
    // gate latches rise from low with the supply
    force `FULL_LATCHED = 1'b0;
    force `RED_LATCHED = 1'b0;
    #(START_TIME);
    if (!unknown_start) begin
      if (!$value$plusargs("start_seed=%d", seed)) seed = 1;
      set_start_state(seed);
    end
`else
    #(START_TIME);
`endif
    set_named_start();
    #1.0;
    $display("start: %s", trace_line());
    #(LATCH_RISE - START_TIME - 1.0);
`ifdef GATE_LEVEL
    release `FULL_LATCHED ;
    release `RED_LATCHED ;
`endif

    // The resets fall only once the start state is set, because a flop whose clear is already held keeps
    // a deposited one, which the clear of silicon would not let it hold. A negative delay would wait for
    // ever instead, so the order is checked.
    if (RESET_FALL <= $realtime) begin
      check(1'b0, $sformatf("resets fall at %0.1f ps, not after the start state at %0.1f ps", RESET_FALL,
                            $realtime));
      finish_run();
    end
    #(RESET_FALL - $realtime);
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;

    // all three released together, with a read of STATUS already offered
    #(release_time - $realtime);
    s_axi_araddr = STATUS;
    s_axi_arvalid = 1'b1;
    $display("powerup: %0d clk_core and %0d clk_ctl_out edges before the release", core_edges_before,
             ctl_edges_before);
    $display("release: %s", trace_line());
    clk_rst_n = 1'b1;
    released = 1'b1;
    if (gap > 0) begin
      repeat (gap) @(posedge pll_clock);
      #(0.5 * core_period);
      $display("powerup: core_rst_n and ctl_rst_n released %0d edges after clk_rst_n", gap);
    end
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    read_expect(STATUS, "STATUS", 32'h0, 32'h0000_0010);
    check(accept_edge >= 0 && accept_edge <= ACCEPT_EDGE + gap,
          $sformatf("first read accepted at edge %0d, bound %0d", accept_edge, ACCEPT_EDGE + gap));
    check(answer_edge >= 0 && answer_edge <= ANSWER_EDGE + gap,
          $sformatf("first read answered at edge %0d, bound %0d", answer_edge, ANSWER_EDGE + gap));
    read_expect(CONTROL, "CONTROL", 32'h0, 32'hffff_ffff);
    read_expect(MBIST_STATUS, "MBIST_STATUS", 32'h0, 32'hffff_ffff);
    read_expect(MBIST_FAIL, "MBIST_FAIL", 32'h0, 32'hffff_ffff);

    // no traffic to the end of the window, then the block must read idle and ready
    while ($realtime < release_time + window) ctl_step();
    read_expect(STATUS, "STATUS at the end", {29'd0, clk_sel, 2'b11}, 32'h0000_001f);
    read_expect(MBIST_STATUS, "MBIST_STATUS at the end", 32'h0, 32'hffff_ffff);
    for (int channel = 0; channel < 4; channel++) begin
      read_expect(CREDIT + 14'(4 * channel), $sformatf("CREDIT[%0d] at the end", channel), 32'd4, 32'hffff_ffff);
    end
    finish_run();
  end

  initial begin
    wait (released);
    #(window + 2.0e6);
    $error("watchdog: no result");
    errors++;
    finish_run();
  end

endmodule
