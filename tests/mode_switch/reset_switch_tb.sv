`timescale 1ps / 1fs

module reset_switch_tb;

  localparam realtime FULL_PERIOD = 976.5625;
  localparam realtime RED_PERIOD = 1627.604;
  localparam realtime SWEEP_LIMIT = 16000.0;
  localparam realtime ANCHOR_DELAY = 137.0;
  localparam realtime TIMEOUT = 100000.0;
  localparam int STEADY_EDGES = 16;
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_RED = 2;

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

  real min_pulse_ps;
  real sweep_step;
  realtime red_start;
  real min_pulse_seen;
  int errors;
  int points;
  int fewest_edges;
  int fewest_core_reset_edges;
  int fewest_ctl_reset_edges;
  string point_name;
  bit measuring;
  int full_rises;
  realtime last_full_rise;
  realtime last_red_rise;
  realtime last_core_edge;
  realtime last_core_rise;
  int core_source;
  int core_edges;
  int core_reset_edges;
  int ctl_reset_edges;

  // clock sources
  initial begin
    clk_full = 1'b0;
    full_rises = 0;
    forever begin
      #(FULL_PERIOD / 2.0);
      full_rises++;
      last_full_rise = $realtime;
      clk_full = 1'b1;
      #(FULL_PERIOD / 2.0);
      clk_full = 1'b0;
    end
  end

  initial begin
    clk_red = 1'b0;
    if (!$value$plusargs("red_start=%f", red_start)) begin
      red_start = 211.0;
    end
    #(red_start);
    forever begin
      #(RED_PERIOD / 2.0);
      last_red_rise = $realtime;
      clk_red = 1'b1;
      #(RED_PERIOD / 2.0);
      clk_red = 1'b0;
    end
  end

  task automatic error(input string message);
    $display("ERROR %s: %s at %0.1f ps", point_name, message, $realtime);
    errors++;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      error(message);
    end
  endtask

  // pulse widths and edge sources of clk_core
  always @(clk_core) begin
    if (measuring) begin
      if ($isunknown(clk_core)) begin
        error("clk_core unknown");
      end else begin
        if ($realtime - last_core_edge < min_pulse_seen) begin
          min_pulse_seen = $realtime - last_core_edge;
        end
        if ($realtime - last_core_edge < min_pulse_ps) begin
          error($sformatf("clk_core phase of %0.1f ps", $realtime - last_core_edge));
        end
      end
    end
    last_core_edge = $realtime;
  end

  always @(posedge clk_core) begin
    core_edges++;
    last_core_rise = $realtime;
    if ($realtime == last_full_rise) begin
      core_source = SOURCE_FULL;
    end else if ($realtime == last_red_rise) begin
      core_source = SOURCE_RED;
    end else begin
      core_source = SOURCE_NONE;
      if (measuring) begin
        error("clk_core rose with no source edge");
      end
    end
    if (core_rst_n_sync === 1'b0) begin
      core_reset_edges++;
    end
  end

  always @(posedge clk_ctl) begin
    if (ctl_rst_n_sync === 1'b0) begin
      ctl_reset_edges++;
    end
  end

  always @(clk_ctl) begin
    if (measuring && $isunknown(clk_ctl)) begin
      error("clk_ctl unknown");
    end
  end

  always @(dut.u_mux.full_gclk_n or dut.u_mux.red_gclk_n) begin
    if (measuring && dut.u_mux.full_gclk_n === 1'b0 && dut.u_mux.red_gclk_n === 1'b0) begin
      error("both legs pass their clocks");
    end
  end

  // the monitors above run first, since the order within one time step is free
  task automatic next_core_edge();
    @(posedge clk_core);
    #0.01;
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) next_core_edge();
  endtask

  // next_core_edge, but gives up after TIMEOUT
  task automatic next_core_edge_within(output bit seen);
    seen = 1'b0;
    fork
      begin
        next_core_edge();
        seen = 1'b1;
      end
      #(TIMEOUT);
    join_any
    disable fork;
  endtask

  // waits until clk_core has had no edge for 40 ns
  task automatic wait_stopped();
    int edges_before;
    for (int round = 0; round < 8; round++) begin
      edges_before = core_edges;
      #40000.0;
      if (core_edges == edges_before) begin
        return;
      end
    end
    error("clk_core does not stop with clk_rst_n low");
  endtask

  task automatic wait_control_release();
    fork
      wait (ctl_rst_n_sync === 1'b1);
      #(TIMEOUT);
    join_any
    disable fork;
  endtask

  // start on the other clock, drop clk_rst_n and change clk_sel, then restart
  // The offset is the time of the clk_sel change less that of the clk_rst_n fall.
  task automatic reset_around_switch(input bit reduced, input realtime offset);
    int source;
    realtime period;
    realtime last_rise;
    int edges_at_fall;
    int core_reset_before;
    int ctl_reset_before;
    int edges;
    int core_resets;
    int ctl_resets;
    bit seen;

    point_name = $sformatf("clk_sel %0d->%0d, offset %0.0f ps", !reduced, reduced, offset);
    source = reduced ? SOURCE_RED : SOURCE_FULL;
    period = reduced ? RED_PERIOD : FULL_PERIOD;
    check(clk_sel == !reduced && clock_select === !reduced && switching === 1'b0, "not running on the old clock");

    // both clocks at the same phase at every point, within 15 ps
    do begin
      @(posedge clk_full);
    end while (full_rises % 5 != 0);
    #(ANCHOR_DELAY);

    // the fall and the change
    fork
      begin
        #(offset < 0.0 ? -offset : 0.0);
        core_reset_before = core_reset_edges;
        ctl_reset_before = ctl_reset_edges;
        edges_at_fall = core_edges;
        clk_rst_n = 1'b0;
        #1.0;
        check(core_port_rst_n === 1'b0, "core port reset not asserted at once");
        check(ctl_port_rst_n === 1'b0, "control port reset not asserted at once");
      end
      begin
        #(offset > 0.0 ? offset : 0.0);
        clk_sel = reduced;
      end
    join

    // the stop
    wait_stopped();
    edges = core_edges - edges_at_fall;
    core_resets = core_reset_edges - core_reset_before;
    ctl_resets = ctl_reset_edges - ctl_reset_before;
    $display("point %s: %0d clk_core edges, %0d core and %0d control reset edges, clk_ctl %b at the stop",
             point_name, edges, core_resets, ctl_resets, clk_ctl);
    fewest_edges = edges < fewest_edges ? edges : fewest_edges;
    fewest_core_reset_edges = core_resets < fewest_core_reset_edges ? core_resets : fewest_core_reset_edges;
    fewest_ctl_reset_edges = ctl_resets < fewest_ctl_reset_edges ? ctl_resets : fewest_ctl_reset_edges;
    check(core_resets >= 2, $sformatf("core reset clocked %0d times before the stop", core_resets));
    check(ctl_resets >= 2, $sformatf("control reset clocked %0d times before the stop", ctl_resets));
    check(clk_ctl === 1'b0, "clk_ctl not low at the stop");
    check(dut.u_divider.clear === 1'b1, "divider clear not reached before the stop");
    check(core_rst_n_sync === 1'b0, "core reset released during the stop");
    check(ctl_rst_n_sync === 1'b0, "control reset released during the stop");

    // restart on the new clock
    core_reset_before = core_reset_edges;
    ctl_reset_before = ctl_reset_edges;
    clk_rst_n = 1'b1;
    next_core_edge_within(seen);
    if (!seen) begin
      error("no clk_core edge after clk_rst_n rose");
      return;
    end
    check(core_source == source, "first clk_core edge after the restart not from the selected clock");
    wait_control_release();
    if (ctl_rst_n_sync !== 1'b1) begin
      error("control reset not released after the restart");
      return;
    end
    check(core_reset_edges > core_reset_before, "core reset not clocked after the restart");
    check(ctl_reset_edges > ctl_reset_before, "control reset not clocked after the restart");
    next_core_edge();
    last_rise = last_core_rise;
    repeat (STEADY_EDGES) begin
      next_core_edge();
      check(core_source == source, "clk_core edge from the other clock after the restart");
      check(last_core_rise - last_rise > period - 0.5 && last_core_rise - last_rise < period + 0.5,
            "clk_core period off the selected clock after the restart");
      last_rise = last_core_rise;
    end
    check(core_rst_n_sync === 1'b1, "core reset not released after the restart");
    check(clock_select === reduced, "clock_select does not show clk_sel after the restart");
    check(switching === 1'b0, "switching after the restart");
    points++;
  endtask

  initial begin
    int steps;

    if (!$value$plusargs("min_pulse_ps=%f", min_pulse_ps)) begin
      min_pulse_ps = 488.0;
    end
    if (!$value$plusargs("sweep_step=%f", sweep_step)) begin
      sweep_step = 250.0;
    end
    min_pulse_seen = 1.0e9;
    errors = 0;
    points = 0;
    fewest_edges = 1 << 30;
    fewest_core_reset_edges = 1 << 30;
    fewest_ctl_reset_edges = 1 << 30;
    point_name = "power-up";
    measuring = 1'b0;
    clk_scan = 1'b0;
    clk_sel = 1'b0;
    test_mode = 1'b0;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    idle = 1'b0;
    wake = 1'b0;

    // power-up on clk_full
    #50000.0;
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    next_core_edge();
    #1.0;
    measuring = 1'b1;
    wait_control_release();
    wait_core_edges(STEADY_EDGES);
    check(core_rst_n_sync === 1'b1 && ctl_rst_n_sync === 1'b1, "resets not released after power-up");
    check(clock_select === 1'b0 && switching === 1'b0, "not on clk_full after power-up");

    // both directions at each offset, so each point starts where the last one ended
    steps = $rtoi(2.0 * SWEEP_LIMIT / sweep_step + 0.5);
    for (int step = 0; step <= steps; step++) begin
      reset_around_switch(1'b1, -SWEEP_LIMIT + step * sweep_step);
      reset_around_switch(1'b0, -SWEEP_LIMIT + step * sweep_step);
    end
    point_name = "sweep";
    check(points == 2 * (steps + 1), $sformatf("%0d of %0d points completed", points, 2 * (steps + 1)));

    $display("FIGURE reset_switch_points %0d", points);
    $display("FIGURE fewest_edges_after_fall %0d", fewest_edges);
    $display("FIGURE fewest_core_reset_edges %0d", fewest_core_reset_edges);
    $display("FIGURE fewest_ctl_reset_edges %0d", fewest_ctl_reset_edges);
    $display("FIGURE reset_switch_min_pulse_ps %0.2f", min_pulse_seen);
    if (errors == 0) begin
      $display("RESET SWITCH PASS");
    end else begin
      $display("RESET SWITCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000000.0;
    $display("ERROR watchdog: the sweep did not finish");
    $finish;
  end

endmodule
