module cwb_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic [13:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [13:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  output logic             ctl_enable,
  output logic [8:0]       ctl_max_frame_cells,
  output logic [3:0][7:0]  ctl_credit_init,
  output logic [3:0]       ctl_credit_load_toggle,
  output logic [3:0][8:0]  ctl_cell_limit,

  input  logic             status_idle,
  input  logic             status_switch_ready,
  input  logic             status_clock_select,
  input  logic             status_switching,
  input  logic             status_core_reset,
  input  logic [3:0][7:0]  status_credit,
  input  logic [3:0][12:0] status_position,
  input  logic [3:0][31:0] status_codewords,

  output logic             mbist_start,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_refused,
  input  logic             mbist_switched,
  input  logic [10:0]      mbist_fail,
  input  logic             mbist_record_valid,
  input  logic [7:0]       mbist_record_address,
  input  logic [6:0]       mbist_record_bit,
  input  logic [3:0]       mbist_record_macro,
  input  logic [2:0]       mbist_record_element,
  input  logic             mbist_record_background,
  input  logic             mbist_record_shared,

  output logic             rng_req_toggle,
  output logic             rng_req_write,
  output logic [10:0]      rng_req_addr,
  output logic [31:0]      rng_req_wdata,
  output logic [3:0]       rng_req_wstrb,
  input  logic             rng_ack_toggle,
  input  logic [31:0]      rng_ack_rdata,
  input  logic             rng_ack_err,

  output logic             busy
);

  logic        access_valid;
  logic        access_write;
  logic [13:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_err;
  logic        range_pending;

  assign busy = range_pending;

  cwb_axi_lite u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_err    (access_err)
  );

  cwb_register_file u_registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_addr            (access_addr),
    .access_wdata           (access_wdata),
    .access_wstrb           (access_wstrb),
    .access_done            (access_done),
    .access_rdata           (access_rdata),
    .access_err             (access_err),
    .ctl_enable             (ctl_enable),
    .ctl_max_frame_cells    (ctl_max_frame_cells),
    .ctl_credit_init        (ctl_credit_init),
    .ctl_credit_load_toggle (ctl_credit_load_toggle),
    .ctl_cell_limit         (ctl_cell_limit),
    .status_idle            (status_idle),
    .status_switch_ready    (status_switch_ready),
    .status_clock_select    (status_clock_select),
    .status_switching       (status_switching),
    .status_core_reset      (status_core_reset),
    .status_credit          (status_credit),
    .status_position        (status_position),
    .status_codewords       (status_codewords),
    .mbist_start            (mbist_start),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_refused          (mbist_refused),
    .mbist_switched         (mbist_switched),
    .mbist_fail             (mbist_fail),
    .mbist_record_valid     (mbist_record_valid),
    .mbist_record_address   (mbist_record_address),
    .mbist_record_bit       (mbist_record_bit),
    .mbist_record_macro     (mbist_record_macro),
    .mbist_record_element   (mbist_record_element),
    .mbist_record_background (mbist_record_background),
    .mbist_record_shared     (mbist_record_shared),
    .rng_req_toggle         (rng_req_toggle),
    .rng_req_write          (rng_req_write),
    .rng_req_addr           (rng_req_addr),
    .rng_req_wdata          (rng_req_wdata),
    .rng_req_wstrb          (rng_req_wstrb),
    .rng_ack_toggle         (rng_ack_toggle),
    .rng_ack_rdata          (rng_ack_rdata),
    .rng_ack_err            (rng_ack_err),
    .range_pending          (range_pending)
  );

endmodule
