module cwb_clock_reset (
  input  logic clk_full,
  input  logic clk_red,
  input  logic clk_scan,
  input  logic clk_sel,
  input  logic test_mode,
  input  logic clk_rst_n,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic idle,
  input  logic wake,
  input  logic mbist_hold,
  input  logic mbist_active,
  output logic clk_core,
  output logic clk_ctl,
  output logic clk_ctl_out,
  output logic gclk_free,
  output logic gclk_qm,
  output logic gclk_cap,
  output logic gclk_pk,
  output logic gclk_bch,
  output logic gclk_ldpc,
  output logic gclk_eg,
  output logic gclk_bank,
  output logic gclk_link,
  output logic gclk_range,
  output logic core_rst_n_sync,
  output logic core_port_rst_n,
  output logic ctl_rst_n_sync,
  output logic ctl_port_rst_n,
  output logic switching,
  output logic clock_select,
  output logic core_in_reset,
  output logic mbist_rst_n
  ,
  output logic clock_reset
);

  logic red_enable;
  logic full_stopping;
  logic red_stopping;
  logic halt_n;
  logic full_stop_seen;
  logic red_stop_seen;
  logic switch_pending;
  logic [1:0] wake_hold;
  logic datapath_enable;
  logic memory_enable;

  // clock selection
  cwb_glitch_free_mux u_mux (
    .clk_full    (clk_full),
    .clk_red     (clk_red),
    .clk_scan    (clk_scan),
    .clk_sel     (clk_sel),
    .test_mode   (test_mode),
    .clk_rst_n   (clk_rst_n),
    .clk_core    (clk_core),
    .red_enable  (red_enable),
    .full_stopping (full_stopping),
    .red_stopping  (red_stopping)
  );

  // control clock
  cwb_reset_sync u_halt_sync (
    .clk        (clk_core),
    .raw_rst_n  (clk_rst_n),
    .hold       (1'b0),
    .rst_n      (halt_n),
    .port_rst_n ()
  );

  assign clock_reset = ~halt_n;

  cwb_clock_divider u_divider (
    .clk_core  (clk_core),
    .halt_n    (halt_n),
    .test_mode (test_mode),
    .clk_ctl   (clk_ctl)
  );

  BUFx4_ASAP7_75t_SL u_ctl_out_buffer (
    .A (clk_ctl),
    .Y (clk_ctl_out)
  );

  // domain resets
  // a self-test run holds the core in reset through mbist_hold, and the controller keeps running on
  // its own copy of the core reset
  cwb_reset_sync u_core_reset (
    .clk        (clk_core),
    .raw_rst_n  (core_rst_n & clk_rst_n),
    .hold       (mbist_hold),
    .rst_n      (core_rst_n_sync),
    .port_rst_n (core_port_rst_n)
  );

  cwb_reset_sync u_mbist_reset (
    .clk        (clk_core),
    .raw_rst_n  (core_rst_n & clk_rst_n),
    .hold       (1'b0),
    .rst_n      (mbist_rst_n),
    .port_rst_n ()
  );

  cwb_reset_sync u_ctl_reset (
    .clk        (clk_ctl),
    .raw_rst_n  (ctl_rst_n & clk_rst_n),
    .hold       (1'b0),
    .rst_n      (ctl_rst_n_sync),
    .port_rst_n (ctl_port_rst_n)
  );

  // status
  // The legs' enables and stop notices change only while their own clock drives clk_core or
  // while clk_core is stopped, so they are read here without synchronizers. Each notice goes
  // straight into a flop of its own, and the two are joined only after that.
  always_ff @(posedge clk_core) begin
    full_stop_seen <= full_stopping;
    red_stop_seen <= red_stopping;
    switch_pending <= full_stop_seen | red_stop_seen;
    clock_select <= red_enable;
    core_in_reset <= ~core_rst_n_sync;
  end

  // switching is the OR of three clk_core flops rather than a flop, so that it rises one cycle
  // before the old clock stops without a further cycle of notice from the legs
  assign switching = full_stop_seen | red_stop_seen | switch_pending;

  // root clock gates
  // A beat taken on a wake edge reaches qm_empty one cycle later and idle one cycle after that, so
  // the wake is held for two more cycles. Without it a lone beat is left in the ingress with every gate shut.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      wake_hold <= 2'b00;
    end else begin
      wake_hold <= {wake_hold[0], wake};
    end
  end

  assign datapath_enable = ~idle | ~core_rst_n_sync | wake | wake_hold[0] | wake_hold[1];

  // the memories and the range port registers open with a self-test request, ahead of its hold
  assign memory_enable = datapath_enable | mbist_active;

  // the idle monitor, the credit counters and in_room see every edge, so no credit pulse or limit write is lost in idle
  cwb_clock_gate u_gate_free (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (gclk_free)
  );

  cwb_clock_gate u_gate_qm (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (gclk_qm)
  );

  cwb_clock_gate u_gate_cap (
    .clk         (clk_core),
    .enable      (memory_enable),
    .test_enable (test_mode),
    .gclk        (gclk_cap)
  );

  cwb_clock_gate u_gate_pk (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (gclk_pk)
  );

  cwb_clock_gate u_gate_bch (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (gclk_bch)
  );

  cwb_clock_gate u_gate_ldpc (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (gclk_ldpc)
  );

  cwb_clock_gate u_gate_eg (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (gclk_eg)
  );

  cwb_clock_gate u_gate_bank (
    .clk         (clk_core),
    .enable      (memory_enable),
    .test_enable (test_mode),
    .gclk        (gclk_bank)
  );

  cwb_clock_gate u_gate_link (
    .clk         (clk_core),
    .enable      (memory_enable),
    .test_enable (test_mode),
    .gclk        (gclk_link)
  );

  cwb_clock_gate u_gate_range (
    .clk         (clk_core),
    .enable      (memory_enable),
    .test_enable (test_mode),
    .gclk        (gclk_range)
  );

endmodule
