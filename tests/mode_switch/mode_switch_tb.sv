`timescale 1ps / 1fs

module mode_switch_tb;

  localparam realtime FULL_PERIOD = 976.5625;
  localparam realtime RED_PERIOD = 1627.604;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime SLOW_PERIOD = RED_PERIOD;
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
  real max_switch_cycles;
  real min_pulse_seen;
  real worst_switch_cycles;
  int errors;
  bit measuring;
  bit scan_running;
  realtime last_full_rise;
  realtime last_red_rise;
  realtime last_scan_rise;
  realtime last_core_edge;
  realtime last_ctl_edge;
  realtime last_core_rise;
  int core_source;
  bit core_switching_before;
  int core_edges;
  int ctl_reset_edges;
  int core_reset_edges;
  int pk_edges;
  int qm_edges;
  int free_edges;
  bit power_up = $test$plusargs("powerup");
  bit core_known;
  bit core_edge;
  bit core_settled;
  realtime last_start_edge;
  real start_min_seen;

  // clock sources
  initial begin
    clk_full = 1'b0;
    forever begin
      #(FULL_PERIOD / 2.0);
      last_full_rise = $realtime;
      clk_full = 1'b1;
      #(FULL_PERIOD / 2.0);
      clk_full = 1'b0;
    end
  end

  initial begin
    clk_red = 1'b0;
    #211.0;
    forever begin
      #(RED_PERIOD / 2.0);
      last_red_rise = $realtime;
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
      last_scan_rise = $realtime;
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
    end
  end

  // pulse widths and edge sources of clk_core
  always @(clk_core) begin
    if (measuring) begin
      if ($isunknown(clk_core)) begin
        $error("clk_core unknown at %0.1f ps", $realtime);
        errors++;
      end else begin
        if ($realtime - last_core_edge < min_pulse_seen) begin
          min_pulse_seen = $realtime - last_core_edge;
        end
        if ($realtime - last_core_edge < min_pulse_ps) begin
          $error("clk_core pulse of %0.1f ps ending at %0.1f ps", $realtime - last_core_edge, $realtime);
          errors++;
        end
      end
    end
    last_core_edge = $realtime;
  end

  // power-up phases of clk_core, until the run measures
  // The level at time zero is no edge, so the phase that it starts is not timed.
  always @(clk_core) begin
    if (power_up && !measuring) begin
      if ($isunknown(clk_core)) begin
        if (core_settled) begin
          $error("clk_core unknown at %0.1f ps", $realtime);
          errors++;
        end
        core_edge = 1'b0;
      end else if ($realtime > 0.0) begin
        if (core_known) begin
          if (core_edge && $realtime - last_start_edge < start_min_seen) begin
            start_min_seen = $realtime - last_start_edge;
          end
          if (core_edge && $realtime - last_start_edge < min_pulse_ps) begin
            $error("clk_core pulse of %0.1f ps ending at %0.1f ps", $realtime - last_start_edge, $realtime);
            errors++;
          end
          core_edge = 1'b1;
        end
        core_settled = 1'b1;
      end
      core_known = !$isunknown(clk_core);
      last_start_edge = $realtime;
    end
  end

  always @(posedge clk_core) begin
    core_switching_before = switching;
    core_edges++;
    last_core_rise = $realtime;
    if ($realtime == last_full_rise) begin
      core_source = SOURCE_FULL;
    end else if ($realtime == last_red_rise) begin
      core_source = SOURCE_RED;
    end else if ($realtime == last_scan_rise) begin
      core_source = SOURCE_SCAN;
    end else begin
      core_source = SOURCE_NONE;
      if (measuring) begin
        $error("clk_core rose at %0.1f ps with no source edge", $realtime);
        errors++;
      end
    end
    if (core_rst_n_sync === 1'b0) begin
      core_reset_edges++;
    end
  end

  always @(posedge gclk_pk) begin
    pk_edges++;
  end

  always @(posedge gclk_qm) begin
    qm_edges++;
  end

  always @(posedge gclk_free) begin
    free_edges++;
  end

  // clk_ctl follows clk_core, divided outside shift
  always @(clk_ctl) begin
    if (measuring) begin
      if ($isunknown(clk_ctl)) begin
        $error("clk_ctl unknown at %0.1f ps", $realtime);
        errors++;
      end else if (!test_mode && $realtime - last_ctl_edge < FULL_PERIOD - 1.0) begin
        $error("clk_ctl pulse of %0.1f ps ending at %0.1f ps", $realtime - last_ctl_edge, $realtime);
        errors++;
      end
      if (clk_ctl_out !== clk_ctl) begin
        $error("clk_ctl_out differs from clk_ctl at %0.1f ps", $realtime);
        errors++;
      end
    end
    last_ctl_edge = $realtime;
  end

  always @(posedge clk_ctl) begin
    if (ctl_rst_n_sync === 1'b0) begin
      ctl_reset_edges++;
    end
  end

  // the edge order within one time step is free, so compare a little later
  always @(posedge clk_ctl) begin
    realtime rise_time;
    rise_time = $realtime;
    #0.5;
    if (measuring && rise_time != last_core_rise) begin
      $error("clk_ctl rose at %0.1f ps away from a clk_core edge", rise_time);
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.1f ps", message, $realtime);
      errors++;
    end
  endtask

  // the monitors above run first, since the order within one time step is free
  task automatic next_core_edge();
    @(posedge clk_core);
    #0.01;
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) next_core_edge();
  endtask

  // waits until clk_core has had no edge for 40 ns
  task automatic wait_stopped();
    int edges_before;
    do begin
      edges_before = core_edges;
      #40000.0;
    end while (core_edges != edges_before);
  endtask

  // one switch of clk_sel, timed from the select change to the first edge of the new clock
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
    new_time = last_core_rise;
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
    $display("switch to clk_sel=%0d: %0.2f cycles of the slower clock, %0d old edges", reduced, cycles, old_edges);
  endtask

  // clk_rst_n alone: resets taken, clk_ctl ends low, clock stops, then restarts
  task automatic clock_reset_cycle(input int expected_source, input int settle_edges);
    int core_before;
    int ctl_before;
    int pk_before;
    wait_core_edges(settle_edges);
    #(137.0);
    core_before = core_reset_edges;
    ctl_before = ctl_reset_edges;
    pk_before = pk_edges;
    idle = 1'b1;
    clk_rst_n = 1'b0;
    #1.0;
    check(core_port_rst_n === 1'b0, "core port reset not asserted at once");
    check(ctl_port_rst_n === 1'b0, "control port reset not asserted at once");
    wait_stopped();
    check(core_reset_edges >= core_before + 2, "core reset clocked less than twice before the stop");
    check(ctl_reset_edges >= ctl_before + 2, "control reset clocked less than twice before the stop");
    check(pk_edges > pk_before, "packer gate closed during the core reset");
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
    check(core_rst_n_sync === 1'b1, "core reset not released");
    check(core_reset_edges > core_before, "core reset not clocked after the restart");
    check(ctl_reset_edges > ctl_before, "control reset not clocked after the restart");
    idle = 1'b0;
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
    $display("power-up with clk_sel=%0d, legs at time zero: full go %b go_late %b enable %b, red go %b go_late %b enable %b",
             clk_sel, dut.u_mux.u_full_leg.go, dut.u_mux.u_full_leg.go_late, dut.u_mux.u_full_leg.enable,
             dut.u_mux.u_red_leg.go, dut.u_mux.u_red_leg.go_late, dut.u_mux.u_red_leg.enable);
    check(!$isunknown({dut.u_mux.u_full_leg.enable, dut.u_mux.u_red_leg.enable}), "no start state drawn for the legs");

    // The gate latches come up from low with the supply and then follow their enables, being open
    // while the clocks are low. Without that rise a latch that merely starts at one is never seen by
    // an edge-sensitive clear, which in silicon acts on the level.
    force dut.u_mux.u_full_leg.u_gate.enable_latched = 1'b0;
    force dut.u_mux.u_red_leg.u_gate.enable_latched = 1'b0;
    #1.0;
    release dut.u_mux.u_full_leg.u_gate.enable_latched;
    release dut.u_mux.u_red_leg.u_gate.enable_latched;

    // clock unit reset from time zero
    repeat (POWER_UP_HOLD - QUIET_CYCLES) @(posedge clk_red);
    edges_before = core_edges;
    repeat (QUIET_CYCLES) @(posedge clk_red);
    #137.0;
    check(core_edges == edges_before, "clk_core still running with clk_rst_n held low");
    $display("clk_core edges while clk_rst_n was low: %0d", core_edges);

    // release, then the selected clock alone
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    next_core_edge();
    #1.0;
    measuring = 1'b1;
    check(core_source == source, "first clk_core edge after power-up not from the selected clock");
    wait (ctl_rst_n_sync === 1'b1);
    last_rise = last_core_rise;
    repeat (STEADY_EDGES) begin
      next_core_edge();
      check(core_source == source, "clk_core edge from the other clock after power-up");
      check(last_core_rise - last_rise > period - 0.5 && last_core_rise - last_rise < period + 0.5,
            "clk_core period off the selected clock after power-up");
      last_rise = last_core_rise;
    end
    check(core_rst_n_sync === 1'b1, "core reset not released after power-up");
    check(clock_select === clk_sel, "clock_select does not show clk_sel after power-up");
    check(switching === 1'b0, "switching after power-up");

    $display("FIGURE powerup_min_pulse_ps %0.2f", start_min_seen < min_pulse_seen ? start_min_seen : min_pulse_seen);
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
    if (!$value$plusargs("max_switch_cycles=%f", max_switch_cycles)) begin
      max_switch_cycles = 8.0;
    end
    min_pulse_seen = 1.0e9;
    worst_switch_cycles = 0.0;
    errors = 0;
    measuring = 1'b0;
    scan_running = 1'b0;
    clk_sel = 1'b0;
    test_mode = 1'b0;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    idle = 1'b0;
    wake = 1'b0;
    start_min_seen = 1.0e9;
    if (power_up) begin
      if (!$value$plusargs("clk_sel=%b", clk_sel)) begin
        clk_sel = 1'b0;
      end
      power_up_case();
    end

    // power-up
    #50000.0;
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    next_core_edge();
    #1.0;
    measuring = 1'b1;
    wait (ctl_rst_n_sync === 1'b1);
    wait_core_edges(4);
    check(core_rst_n_sync === 1'b1, "core reset not released after power-up");
    check(core_in_reset === 1'b0, "core_in_reset after power-up");
    check(clock_select === 1'b0, "clock_select not full after power-up");
    check(switching === 1'b0, "switching after power-up");

    // root gates
    idle = 1'b1;
    wait_core_edges(3);
    pk_edges = 0;
    qm_edges = 0;
    free_edges = 0;
    wait_core_edges(10);
    check(pk_edges == 0, "packer gate open while idle");
    check(qm_edges == 0, "queue manager gate open while idle");
    check(free_edges >= 9, "free-running gate not running");
    wake = 1'b1;
    wait_core_edges(3);
    pk_edges = 0;
    qm_edges = 0;
    wait_core_edges(10);
    check(pk_edges >= 9, "packer gate closed while woken");
    check(qm_edges >= 9, "queue manager gate closed while woken");
    wake = 1'b0;
    wait_core_edges(4);
    pk_edges = 0;
    wait_core_edges(10);
    check(pk_edges == 0, "packer gate open after the wake");
    idle = 1'b0;

    // core and control resets alone keep the clocks running
    core_rst_n = 1'b0;
    #1.0;
    check(core_port_rst_n === 1'b0, "core port reset not asserted at once");
    wait_core_edges(2);
    check(core_rst_n_sync === 1'b0, "core reset not asserted");
    wait_core_edges(1);
    check(core_in_reset === 1'b1, "core_in_reset not shown");
    core_rst_n = 1'b1;
    wait_core_edges(3);
    check(core_rst_n_sync === 1'b1, "core reset not released");
    ctl_rst_n = 1'b0;
    #1.0;
    check(ctl_port_rst_n === 1'b0, "control port reset not asserted at once");
    check(core_port_rst_n === 1'b1, "core port reset follows ctl_rst_n");
    wait_core_edges(6);
    check(ctl_rst_n_sync === 1'b0, "control reset not asserted");
    ctl_rst_n = 1'b1;
    wait_core_edges(8);
    check(ctl_rst_n_sync === 1'b1, "control reset not released");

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

    // enter shift
    clk_rst_n = 1'b0;
    wait_stopped();
    test_mode = 1'b1;
    #1000.0;
    clk_rst_n = 1'b1;
    #1000.0;
    scan_running = 1'b1;
    repeat (20) begin
      next_core_edge();
      #1.0;
      check(core_source == SOURCE_SCAN, "clk_core not from clk_scan in shift");
      check(clk_ctl === 1'b1, "clk_ctl not clk_core in shift");
    end
    check(core_rst_n_sync === 1'b1, "core reset held in shift");
    check(qm_edges > 0 && pk_edges > 0 && free_edges > 0, "root gates closed in shift");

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

    $display("FIGURE min_pulse_ps %0.2f", min_pulse_seen);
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
