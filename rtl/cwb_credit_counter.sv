module cwb_credit_counter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ctl_rst_n,
  input  logic             clock_reset,
  input  logic             test_mode,

  input  logic [3:0][7:0]  credit_init,
  input  logic [3:0]       load_toggle,
  input  logic [3:0]       commit_toggle,
  input  logic [3:0]       cw_credit,

  output logic [3:0][7:0]  credit,
  output logic [3:0]       credit_ok,
  output logic             credits_home
);

  logic [3:0] load_seen;
  logic [3:0] commit_seen;
  logic [3:0] returned;
  logic [3:0] load;
  logic [3:0] taken;
  logic       load_pending;
  logic       ctl_rst_late_n;
  logic       ctl_active;

  assign load = load_toggle ^ load_seen;
  assign taken = commit_toggle ^ commit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 4'd0;
    end else begin
      returned <= cw_credit;
    end
  end

  // the control registers take their reset values on the edge that releases the control reset, so
  // the toggles are ignored for one more cycle and a control reset is never taken as a load
  always_ff @(posedge clk) begin
    ctl_rst_late_n <= ctl_rst_n;
  end

  assign ctl_active = ctl_rst_n && ctl_rst_late_n;

  // CREDIT_INIT can still be unknown when the core reset ends, so the reset load waits for the
  // control domain to leave its reset. At power-up the control synchronizer's output keeps its power-up
  // value until the first clk_ctl edge, some eight edges after the core leaves a clock reset, so after a
  // clock reset the load also waits until the control reset has been seen asserted. ctl_wait has no
  // reset, and test_mode keeps it out of the load.
  logic ctl_wait;

  always_ff @(posedge clk) begin
    ctl_wait <= clock_reset || (ctl_wait && ctl_rst_late_n);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (ctl_wait && !test_mode)) begin
      load_pending <= 1'b1;
    end else if (ctl_rst_n) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_seen <= load_toggle;
      commit_seen <= commit_toggle;
      credit <= credit_init;
    end else begin
      load_seen <= load_toggle;
      commit_seen <= commit_toggle;
      for (int c = 0; c < 4; c++) begin
        if ((load_pending && ctl_rst_n) || (load[c] && ctl_active)) begin
          credit[c] <= credit_init[c];
        end else if (returned[c] && !taken[c] && credit[c] != 8'd255) begin
          credit[c] <= credit[c] + 8'd1;
        end else if (taken[c] && !returned[c] && credit[c] != 8'd0) begin
          credit[c] <= credit[c] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 4'd0;
      credits_home <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        credit_ok[c] <= !load_pending && credit[c] != 8'd0;
      end
      credits_home <= !load_pending && credit == credit_init;
    end
  end

endmodule
