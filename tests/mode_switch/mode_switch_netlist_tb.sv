`timescale 1ps / 1fs

`include "probes.svh"

module mode_switch_netlist_tb;

  localparam realtime FULL_PERIOD = 976.5625;
  localparam realtime RED_PERIOD = 1627.604;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime SLOW_PERIOD = RED_PERIOD;
  // longer than the insertion delay from the mux output to any leaf, at every corner
  localparam realtime SETTLE = 450.0;
  // The flops of the kit go unknown when their clock leaves X while their data is still X, as both do
  // at time zero, so a power-up run sets the drawn state only once the legs' clocks and data have
  // settled, and lets the gate latches rise once they follow it, both well before the first clock edge.
  localparam realtime START_TIME = 600.0;
  localparam realtime LATCH_RISE = 700.0;
  // The PLL clocks stay low for a while after the drawn state is set, as they do until lock, so that the
  // logic has settled from it before the first edge. At SS a path takes up to about 900 ps.
  localparam realtime PLL_START = 1200.0;
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_RED = 2;
  localparam int SOURCE_SCAN = 3;

  logic clk_full;
  logic clk_red;
  logic clk_scan;
  logic clk_sel;
  logic test_mode;
  logic clk_rst_n;
  logic core_rst_n;
  logic ctl_rst_n;
  wire clk_ctl_out;

  cwb dut (
    .clk_full      (clk_full),
    .clk_red       (clk_red),
    .clk_scan      (clk_scan),
    .clk_sel       (clk_sel),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .clk_rst_n     (clk_rst_n),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .clk_ctl_out   (clk_ctl_out),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (64'd0),
    .in_channel    (2'd0),
    .in_profile    (3'd0),
    .in_sof        (1'b0),
    .in_eof        (1'b0),
    .in_bytes      (3'd0),
    .in_room       (),
    .cw_valid      (),
    .cw_ready      (1'b0),
    .cw_data       (),
    .cw_channel    (),
    .cw_start      (),
    .cw_last       (),
    .cw_odd        (),
    .cw_credit     (4'd0),
    .ncp_valid     (),
    .ncp_ready     (1'b0),
    .ncp_data      (),
    .ncp_channel   (),
    .s_axi_awaddr  (14'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (14'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // points of the routed clock unit
  wire clk_mux = `MUX_OUTPUT;
  wire clk_core = `CORE_ROOT;
  wire clk_ctl = `CTL_ROOT;
  wire full_gclk = `FULL_GCLK;
  wire red_gclk = `RED_GCLK;
  wire scan_gclk = `SCAN_GCLK;
  wire switching = `FULL_STOP_SEEN | `RED_STOP_SEEN | `SWITCH_PENDING;
  wire clock_select = `CLOCK_SELECT;
  wire core_rst_n_sync = `CORE_RST_N_SYNC;
  wire ctl_rst_n_sync = `CTL_RST_N_SYNC;
  wire core_in_reset = `CORE_IN_RESET;

  wire [`LEAF_COUNT-1:0] leaf;
  `include "leaves.svh"

  real min_pulse_ps;
  real max_switch_cycles;
  real min_leaf_pulse_ps;
  real min_ctl_pulse_ps;
  real min_high_seen;
  real min_low_seen;
  real min_root_seen;
  real min_window_seen;
  real min_leaf_seen;
  real min_ctl_seen;
  real leaf_delay_seen;
  real worst_switch_cycles;
  int errors;
  bit measuring;
  bit in_window;
  bit scan_running;
  realtime measure_start;
  realtime last_mux_edge;
  realtime last_root_edge;
  realtime last_ctl_edge;
  realtime last_mux_rise;
  int core_source;
  bit core_switching_before;
  int core_edges;
  int ctl_reset_edges;
  int core_reset_edges;
  int leaf_edges;
  bit power_up = $test$plusargs("powerup");
  bit mux_known;
  bit mux_edge;
  bit mux_settled;
  realtime last_start_edge;
  real start_min_seen;
  real start_leaf_seen;

  // clock sources
  initial begin
    clk_full = 1'b0;
    #(PLL_START);
    forever begin
      #(FULL_PERIOD / 2.0);
      clk_full = 1'b1;
      #(FULL_PERIOD / 2.0);
      clk_full = 1'b0;
    end
  end

  initial begin
    clk_red = 1'b0;
    #(PLL_START + 211.0);
    forever begin
      #(RED_PERIOD / 2.0);
      clk_red = 1'b1;
      #(RED_PERIOD / 2.0);
      clk_red = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      wait (scan_running);
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
    end
  end

  // pulses at the mux output
  always @(clk_mux) begin
    if (measuring) begin
      if ($isunknown(clk_mux)) begin
        $error("mux output unknown at %0.1f ps", $realtime);
        errors++;
      end else begin
        if (clk_mux == 1'b0 && $realtime - last_mux_edge < min_high_seen) begin
          min_high_seen = $realtime - last_mux_edge;
        end
        if (clk_mux == 1'b1 && $realtime - last_mux_edge < min_low_seen) begin
          min_low_seen = $realtime - last_mux_edge;
        end
        if (in_window && $realtime - last_mux_edge < min_window_seen) begin
          min_window_seen = $realtime - last_mux_edge;
        end
        if ($realtime - last_mux_edge < min_pulse_ps) begin
          $error("mux output pulse of %0.1f ps ending at %0.1f ps", $realtime - last_mux_edge, $realtime);
          errors++;
        end
      end
    end
    last_mux_edge = $realtime;
  end

  // power-up phases at the mux output, until the run measures
  // The settling of the output from its unknown start is no edge, so the phase that it starts is not timed.
  always @(clk_mux) begin
    if (power_up && !measuring) begin
      if ($isunknown(clk_mux)) begin
        if (mux_settled) begin
          $error("mux output unknown at %0.1f ps", $realtime);
          errors++;
        end
        mux_edge = 1'b0;
      end else if ($realtime > 0.0) begin
        if (mux_known) begin
          if (mux_edge && $realtime - last_start_edge < start_min_seen) begin
            start_min_seen = $realtime - last_start_edge;
          end
          if (mux_edge && $realtime - last_start_edge < min_pulse_ps) begin
            $error("mux output pulse of %0.1f ps ending at %0.1f ps", $realtime - last_start_edge, $realtime);
            errors++;
          end
          mux_edge = 1'b1;
        end
        mux_settled = 1'b1;
      end
      mux_known = !$isunknown(clk_mux);
      last_start_edge = $realtime;
    end
  end

  // the source of each rise is the one leg gate that is open
  always @(posedge clk_mux) begin
    core_switching_before = switching;
    core_edges++;
    last_mux_rise = $realtime;
    if ({full_gclk, red_gclk, scan_gclk} === 3'b100) begin
      core_source = SOURCE_FULL;
    end else if ({full_gclk, red_gclk, scan_gclk} === 3'b010) begin
      core_source = SOURCE_RED;
    end else if ({full_gclk, red_gclk, scan_gclk} === 3'b001) begin
      core_source = SOURCE_SCAN;
    end else begin
      core_source = SOURCE_NONE;
      if (measuring) begin
        $error("mux output rose at %0.1f ps with leg gates %b%b%b", $realtime, full_gclk, red_gclk, scan_gclk);
        errors++;
      end
    end
    if (core_rst_n_sync === 1'b0) begin
      core_reset_edges++;
    end
  end

  // pulses at the tree root and at one clock pin on every leaf net
  always @(clk_core) begin
    if (measuring && !$isunknown(clk_core) && last_root_edge >= measure_start
        && $realtime - last_root_edge < min_root_seen) begin
      min_root_seen = $realtime - last_root_edge;
    end
    last_root_edge = $realtime;
  end

  for (genvar index = 0; index < `LEAF_COUNT; index++) begin : leaf_watch
    realtime last_edge;
    always @(leaf[index]) begin
      if (measuring) begin
        leaf_edges++;
        if ($realtime - last_mux_edge > leaf_delay_seen) begin
          leaf_delay_seen = $realtime - last_mux_edge;
        end
        if ($isunknown(leaf[index])) begin
          $error("clk_core leaf %0d unknown at %0.1f ps", index, $realtime);
          errors++;
        end else if (last_edge >= measure_start) begin
          if ($realtime - last_edge < min_leaf_seen) begin
            min_leaf_seen = $realtime - last_edge;
          end
          if ($realtime - last_edge < min_leaf_pulse_ps) begin
            $error("clk_core leaf %0d pulse of %0.1f ps ending at %0.1f ps", index, $realtime - last_edge, $realtime);
            errors++;
          end
        end
      end
      last_edge = $realtime;
    end
  end

  // power-up phases at the leaves, for the figure
  for (genvar index = 0; index < `LEAF_COUNT; index++) begin : leaf_start_watch
    realtime last_edge;
    bit known;
    bit edge_before;
    always @(leaf[index]) begin
      if (power_up && !measuring && $realtime > 0.0 && known && !$isunknown(leaf[index])) begin
        if (edge_before && $realtime - last_edge < start_leaf_seen) begin
          start_leaf_seen = $realtime - last_edge;
        end
        edge_before = 1'b1;
      end else begin
        edge_before = 1'b0;
      end
      known = !$isunknown(leaf[index]);
      last_edge = $realtime;
    end
  end

  // Each change of a leg's enable clear, by which a removal violation on it is told from a hold
  // violation on the data pin, which the kit reports under the same name.
`ifdef FULL_ENABLE_CLEAR
  always @(`FULL_ENABLE_CLEAR) begin
    $display("enable clear: %s at %0.0f fs", `FULL_ENABLE_NAME, $realtime * 1000.0);
  end
`endif
`ifdef RED_ENABLE_CLEAR
  always @(`RED_ENABLE_CLEAR) begin
    $display("enable clear: %s at %0.0f fs", `RED_ENABLE_NAME, $realtime * 1000.0);
  end
`endif

  // clk_ctl at its root, and as it leaves the block
  always @(clk_ctl) begin
    if (measuring) begin
      if ($isunknown(clk_ctl)) begin
        $error("clk_ctl unknown at %0.1f ps", $realtime);
        errors++;
      end else if (!test_mode && last_ctl_edge >= measure_start) begin
        if ($realtime - last_ctl_edge < min_ctl_seen) begin
          min_ctl_seen = $realtime - last_ctl_edge;
        end
        if ($realtime - last_ctl_edge < min_ctl_pulse_ps) begin
          $error("clk_ctl pulse of %0.1f ps ending at %0.1f ps", $realtime - last_ctl_edge, $realtime);
          errors++;
        end
      end
    end
    last_ctl_edge = $realtime;
  end

  always @(clk_ctl) begin
    logic level;
    level = clk_ctl;
    #(SETTLE);
    if (measuring && clk_ctl === level && clk_ctl_out !== level) begin
      $error("clk_ctl_out does not follow clk_ctl at %0.1f ps", $realtime);
      errors++;
    end
  end

  always @(posedge clk_ctl) begin
    if (ctl_rst_n_sync === 1'b0) begin
      ctl_reset_edges++;
    end
    if (measuring && ($realtime - last_mux_rise > SETTLE || $realtime == last_mux_rise)) begin
      $error("clk_ctl rose at %0.1f ps, %0.1f ps after the mux output", $realtime, $realtime - last_mux_rise);
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.1f ps", message, $realtime);
      errors++;
    end
  endtask

  task automatic next_core_edge();
    @(posedge clk_mux);
    #0.01;
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) next_core_edge();
  endtask

  // waits until the mux output has had no edge for 40 ns
  task automatic wait_stopped();
    int edges_before;
    do begin
      edges_before = core_edges;
      #40000.0;
    end while (core_edges != edges_before);
  endtask

  // one switch of clk_sel, timed from the select change to the first rise of the new clock at the mux output
  task automatic switch_to(input bit reduced, input realtime offset);
    realtime sel_time;
    realtime new_time;
    real cycles;
    int old_source;
    int new_source;
    int old_edges;
    int new_edges;
    bit last_old_switching;
    bit before_last_old_switching;

    old_source = reduced ? SOURCE_FULL : SOURCE_RED;
    new_source = reduced ? SOURCE_RED : SOURCE_FULL;
    wait_core_edges(5);
    #(offset);
    check(switching === 1'b0, "switching high before the switch");
    sel_time = $realtime;
    in_window = 1'b1;
    clk_sel = reduced;
    last_old_switching = 1'b0;
    before_last_old_switching = 1'b0;
    old_edges = 0;
    forever begin
      next_core_edge();
      if (core_source != old_source) begin
        break;
      end
      before_last_old_switching = last_old_switching;
      last_old_switching = core_switching_before;
      old_edges++;
    end
    new_time = last_mux_rise;
    check(core_source == new_source, "first edge after the switch is not from the new clock");
    cycles = (new_time - sel_time) / SLOW_PERIOD;
    if (cycles > worst_switch_cycles) begin
      worst_switch_cycles = cycles;
    end
    if (cycles > max_switch_cycles) begin
      $error("switch to clk_sel=%0d took %0.2f cycles of the slower clock", reduced, cycles);
      errors++;
    end
    check(last_old_switching == 1'b1, "switching low in the last cycle of the old clock");
    check(old_edges < 2 || before_last_old_switching == 1'b0, "switching rose more than one cycle before the old clock stopped");
    check(core_switching_before == 1'b1, "switching low at the first edge of the new clock");
    new_edges = 1;
    while (new_edges < 6) begin
      next_core_edge();
      check(core_source == new_source, "old clock edge after the switch");
      new_edges++;
      if (new_edges == 2) begin
        check(core_switching_before == 1'b1, "switching fell before one cycle of the new clock");
        check(clock_select == reduced, "clock_select does not show the new clock");
      end
      if (new_edges == 3) begin
        check(core_switching_before == 1'b0, "switching still high two cycles after the switch");
      end
    end
    in_window = 1'b0;
    $display("switch to clk_sel=%0d: %0.2f cycles of the slower clock, %0d old edges", reduced, cycles, old_edges);
  endtask

  // clk_rst_n alone: resets taken, clk_ctl ends low, clock stops, then restarts
  task automatic clock_reset_cycle(input int expected_source, input int settle_edges);
    int core_before;
    int ctl_before;
    wait_core_edges(settle_edges);
    #(137.0);
    core_before = core_reset_edges;
    ctl_before = ctl_reset_edges;
    in_window = 1'b1;
    clk_rst_n = 1'b0;
    wait_stopped();
    check(core_reset_edges >= core_before + 2, "core reset clocked less than twice before the stop");
    check(ctl_reset_edges >= ctl_before + 2, "control reset clocked less than twice before the stop");
    check(clk_ctl === 1'b0, "clk_ctl not low after the stop");
    check(core_rst_n_sync === 1'b0, "core reset released during the stop");
    check(ctl_rst_n_sync === 1'b0, "control reset released during the stop");
    core_before = core_reset_edges;
    ctl_before = ctl_reset_edges;
    clk_rst_n = 1'b1;
    next_core_edge();
    check(core_source == expected_source, "wrong clock after clk_rst_n");
    wait (ctl_rst_n_sync === 1'b1);
    wait_core_edges(2);
    #(SETTLE);
    check(core_rst_n_sync === 1'b1, "core reset not released");
    check(core_reset_edges > core_before, "core reset not clocked after the restart");
    check(ctl_reset_edges > ctl_before, "control reset not clocked after the restart");
    in_window = 1'b0;
  endtask

  // drawn state of the flops
  task automatic set_start_state();
    int unsigned seed;
    bit drawn;
    bit held_value;
    int async_flops = 0;
    int held_flops = 0;
    if (!$value$plusargs("start_seed=%d", seed)) begin
      if (power_up) begin
        $error("power-up run without +start_seed");
        errors++;
        return;
      end
      seed = 1;
    end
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
    $error("the simulator was given no way to set a start state");
    errors++;
`endif
  endtask

  // power-up case, clk_sel static
  task automatic power_up_case();
    localparam int POWER_UP_HOLD = 20;
    localparam int QUIET_CYCLES = 5;
    localparam int STEADY_EDGES = 24;
    int source;
    realtime period;
    realtime last_rise;
    int edges_before;

    source = clk_sel ? SOURCE_RED : SOURCE_FULL;
    period = clk_sel ? RED_PERIOD : FULL_PERIOD;

    // gate latches rise from low, as in the RTL run
    force `FULL_LATCHED = 1'b0;
    force `RED_LATCHED = 1'b0;
    #(START_TIME);
    set_start_state();
    #(LATCH_RISE - START_TIME);
    $display("power-up with clk_sel=%0d, drawn enables: full %b, red %b", clk_sel, `FULL_ENABLE, `RED_ENABLE);
    check(!$isunknown({`FULL_ENABLE, `RED_ENABLE}), "no start state set for the legs");
    release `FULL_LATCHED ;
    release `RED_LATCHED ;

    // clock unit reset from time zero
    repeat (POWER_UP_HOLD - QUIET_CYCLES) @(posedge clk_red);
    edges_before = core_edges;
    repeat (QUIET_CYCLES) @(posedge clk_red);
    #137.0;
    check(core_edges == edges_before, "mux output still running with clk_rst_n held low");
    $display("mux output rises while clk_rst_n was low: %0d", core_edges);

    // release, the core and control resets once the clocks run, then the selected clock alone
    clk_rst_n = 1'b1;
    next_core_edge();
    check(core_source == source, "first mux output edge after power-up not from the selected clock");
    wait_core_edges(15);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_core_edges(2);
    #1.0;
    measure_start = $realtime;
    measuring = 1'b1;
    wait (ctl_rst_n_sync === 1'b1);
    last_rise = last_mux_rise;
    repeat (STEADY_EDGES) begin
      next_core_edge();
      check(core_source == source, "mux output edge from the other clock after power-up");
      check(last_mux_rise - last_rise > period - 1.0 && last_mux_rise - last_rise < period + 1.0,
            "mux output period off the selected clock after power-up");
      last_rise = last_mux_rise;
    end
    #(SETTLE);
    check(core_rst_n_sync === 1'b1, "core reset not released after power-up");
    check(clock_select === clk_sel, "clock_select does not show clk_sel after power-up");
    check(switching === 1'b0, "switching after power-up");

    $display("shortest pulse at the mux output before the run measured: %0.2f ps", start_min_seen);
    $display("shortest pulse at the leaves before the run measured: %0.2f ps", start_leaf_seen);
    $display("FIGURE powerup_min_pulse_ps %0.2f",
             start_min_seen < min_high_seen && start_min_seen < min_low_seen ? start_min_seen
             : min_high_seen < min_low_seen ? min_high_seen : min_low_seen);
    $display("FIGURE powerup_min_leaf_pulse_ps %0.2f", start_leaf_seen < min_leaf_seen ? start_leaf_seen : min_leaf_seen);
    if (errors == 0) begin
      $display("POWER-UP PASS");
    end else begin
      $display("POWER-UP FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("min_pulse_ps=%f", min_pulse_ps)) begin
      min_pulse_ps = 488.0;
    end
    // the leaves and clk_ctl are measured against a limit only where one is given
    if (!$value$plusargs("min_leaf_pulse_ps=%f", min_leaf_pulse_ps)) begin
      min_leaf_pulse_ps = 0.0;
    end
    if (!$value$plusargs("min_ctl_pulse_ps=%f", min_ctl_pulse_ps)) begin
      min_ctl_pulse_ps = 0.0;
    end
    if (!$value$plusargs("max_switch_cycles=%f", max_switch_cycles)) begin
      max_switch_cycles = 8.0;
    end
    min_high_seen = 1.0e9;
    min_low_seen = 1.0e9;
    min_root_seen = 1.0e9;
    min_window_seen = 1.0e9;
    min_leaf_seen = 1.0e9;
    min_ctl_seen = 1.0e9;
    leaf_delay_seen = 0.0;
    worst_switch_cycles = 0.0;
    errors = 0;
    leaf_edges = 0;
    measuring = 1'b0;
    in_window = 1'b0;
    scan_running = 1'b0;
    clk_sel = 1'b0;
    test_mode = 1'b0;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    start_min_seen = 1.0e9;
    start_leaf_seen = 1.0e9;
    if (power_up) begin
      if (!$value$plusargs("clk_sel=%b", clk_sel)) begin
        clk_sel = 1'b0;
      end
      power_up_case();
    end

    // every flop from a drawn state before the first clock edge, as silicon powers up, since the register
    // clock gates pass unknown pulses to their flops while their enables are unknown
    force `FULL_LATCHED = 1'b0;
    force `RED_LATCHED = 1'b0;
    #(START_TIME);
    set_start_state();
    #(LATCH_RISE - START_TIME);
    release `FULL_LATCHED ;
    release `RED_LATCHED ;

    // power-up, with the core and control resets held until the clocks run, so that the
    // registers of the whole block are reset
    #50000.0;
    clk_rst_n = 1'b1;
    wait_core_edges(16);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_core_edges(2);
    #1.0;
    measure_start = $realtime;
    measuring = 1'b1;
    wait (ctl_rst_n_sync === 1'b1);
    wait_core_edges(4);
    #(SETTLE);
    check(core_rst_n_sync === 1'b1, "core reset not released after power-up");
    check(core_in_reset === 1'b0, "core_in_reset after power-up");
    check(clock_select === 1'b0, "clock_select not full after power-up");
    check(switching === 1'b0, "switching after power-up");

    // full and reduced, at several phases of the select change
    for (int round = 0; round < 16; round++) begin
      switch_to(1'b1, 97.0 + round * 263.0);
      switch_to(1'b0, 31.0 + round * 331.0);
    end

    // clk_rst_n in each clock-rate mode, at both phases of clk_ctl
    clock_reset_cycle(SOURCE_FULL, 7);
    clock_reset_cycle(SOURCE_FULL, 8);
    switch_to(1'b1, 400.0);
    clock_reset_cycle(SOURCE_RED, 7);
    clock_reset_cycle(SOURCE_RED, 8);
    switch_to(1'b0, 700.0);

    // enter shift, with scan_en held low
    clk_rst_n = 1'b0;
    wait_stopped();
    test_mode = 1'b1;
    #1000.0;
    clk_rst_n = 1'b1;
    #1000.0;
    scan_running = 1'b1;
    repeat (20) begin
      next_core_edge();
      #(SETTLE);
      check(core_source == SOURCE_SCAN, "clk_core not from clk_scan in shift");
      check(clk_ctl === 1'b1, "clk_ctl not clk_core in shift");
    end
    check(core_rst_n_sync === 1'b1, "core reset held in shift");

    // leave shift
    @(negedge clk_scan);
    scan_running = 1'b0;
    #1000.0;
    clk_rst_n = 1'b0;
    #1000.0;
    test_mode = 1'b0;
    #1000.0;
    wait_stopped();
    clk_rst_n = 1'b1;
    next_core_edge();
    check(core_source == SOURCE_FULL, "clk_core not from clk_full after shift");
    wait (ctl_rst_n_sync === 1'b1);
    wait_core_edges(10);
    switch_to(1'b1, 150.0);
    switch_to(1'b0, 250.0);

    check(leaf_edges > 0, "no edge seen at the leaves");
    check(leaf_delay_seen < SETTLE, "a leaf edge came later than SETTLE after the mux output");
    $display("shortest high and low at the mux output: %0.2f ps, %0.2f ps", min_high_seen, min_low_seen);
    $display("shortest pulse at the tree root: %0.2f ps", min_root_seen);
    $display("latest leaf edge after the mux output: %0.2f ps", leaf_delay_seen);
    $display("FIGURE min_pulse_ps %0.2f", min_high_seen < min_low_seen ? min_high_seen : min_low_seen);
    $display("FIGURE switch_min_pulse_ps %0.2f", min_window_seen);
    $display("FIGURE min_leaf_pulse_ps %0.2f", min_leaf_seen);
    $display("FIGURE min_ctl_pulse_ps %0.2f", min_ctl_seen);
    $display("FIGURE switch_cycles %0.2f", worst_switch_cycles);
    if (errors == 0) begin
      $display("MODE SWITCH PASS");
    end else begin
      $display("MODE SWITCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000000.0;
    $error("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
