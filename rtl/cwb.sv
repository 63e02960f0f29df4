module cwb #(
  parameter int CIRC_PER_CYCLE = 2
) (
  input  logic        clk_full,
  input  logic        clk_red,
  input  logic        clk_scan,
  input  logic        clk_sel,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk_rst_n,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,
  output logic        clk_ctl_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_channel,
  input  logic [2:0]  in_profile,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [2:0]  in_bytes,
  output logic [3:0]  in_room,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [15:0] cw_data,
  output logic [1:0]  cw_channel,
  output logic        cw_start,
  output logic        cw_last,
  output logic        cw_odd,
  input  logic [3:0]  cw_credit,

  output logic        ncp_valid,
  input  logic        ncp_ready,
  output logic [31:0] ncp_data,
  output logic [1:0]  ncp_channel,

  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_ctl;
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
  logic clock_reset;
  logic ctl_port_rst_n;
  logic switching;
  logic clock_select;
  logic core_in_reset;
  logic idle;
  logic switch_ready;

  // control registers
  logic            ctl_enable;
  logic [8:0]      ctl_max_frame_cells;
  logic [3:0][7:0] ctl_credit_init;
  logic [3:0]      ctl_credit_load_toggle;
  logic [3:0][8:0] ctl_cell_limit;
  logic            control_busy;
  logic            rng_req_toggle;
  logic            rng_req_write;
  logic [10:0]     rng_req_addr;
  logic [31:0]     rng_req_wdata;
  logic [3:0]      rng_req_wstrb;
  logic            rng_ack_toggle;
  logic [31:0]     rng_ack_rdata;
  logic            rng_ack_err;

  // queue status and reads
  logic [31:0] q_eligible;
  logic [4:0]  st_queue;
  logic [14:0] st_bytes;
  logic [14:0] st_cbytes;
  logic        walk_pointer_valid;
  logic [10:0] walk_pointer;
  logic        rd_cmd_valid;
  logic        rd_cmd_ready;
  logic [4:0]  rd_cmd_queue;
  logic [10:0] rd_cmd_bytes;
  logic        walk_start;
  logic [10:0] walk_bytes;
  logic        walk_done;
  logic [10:0] walk_left;
  logic        rd_valid;
  logic        rd_ready;
  logic [63:0] rd_data;
  logic [3:0]  rd_nbytes;
  logic        rd_end;
  logic        rd_settled;
  logic        qm_empty;

  // capacity requests
  logic             cap_req_valid;
  logic             cap_req_ready;
  logic [1:0]       cap_req_channel;
  logic [2:0]       cap_req_profile;
  logic             cap_req_full;
  logic [10:0]      cap_req_cbytes;
  logic             cap_ans_valid;
  logic [12:0]      cap_ans_start;
  logic [10:0]      cap_ans_dbytes;
  logic             cap_ans_short;
  logic [3:0][12:0] cap_position;
  logic             capacity_busy;

  // packer outputs
  logic [3:0][7:0]  credit;
  logic             credits_home;
  logic [3:0][31:0] codewords;
  logic             packer_busy;
  logic             ncp_rec_valid;
  logic             ncp_rec_ready;
  logic [31:0]      ncp_rec_data;
  logic [1:0]       ncp_rec_channel;
  logic             bch_in_valid;
  logic             bch_in_ready;
  logic [15:0]      bch_in_data;
  logic             bch_in_start;
  logic             bch_in_last;
  logic             bch_in_odd;
  logic [1:0]       bch_in_channel;

  // encoder chain
  logic        enc_valid;
  logic        enc_ready;
  logic [15:0] enc_data;
  logic        enc_start;
  logic        enc_last;
  logic        enc_odd;
  logic [1:0]  enc_channel;
  logic        bch_busy;
  logic        info_valid;
  logic        info_ready;
  logic [15:0] info_data;
  logic        info_start;
  logic        info_last;
  logic        info_odd;
  logic [1:0]  info_channel;
  logic        par_valid;
  logic        par_ready;
  logic [15:0] par_data;
  logic        par_first;
  logic        par_last;
  logic        par_odd;
  logic        ldpc_busy;
  logic        egress_busy;

  // memory self-test
  logic              mbist_rst_n;
  logic              mbist_start;
  logic              mbist_pending;
  logic              mbist_active;
  logic              mbist_hold;
  logic              mbist_select;
  logic              mbist_issue_ce;
  logic              mbist_issue_we;
  logic [7:0]        mbist_issue_addr;
  logic              mbist_port_ce;
  logic              mbist_port_we;
  logic [7:0]        mbist_port_addr;
  logic              mbist_port_even;
  logic              mbist_port_odd;
  logic [7:0][63:0]  bank_rdata;
  logic [31:0]       link_rdata;
  logic [1:0][127:0] range_rdata;
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_refused;
  logic              mbist_switched;
  logic [10:0]       mbist_fail;
  logic              mbist_record_valid;
  logic [7:0]        mbist_record_address;
  logic [6:0]        mbist_record_bit;
  logic [3:0]        mbist_record_macro;
  logic [2:0]        mbist_record_element;
  logic              mbist_record_background;
  logic              mbist_record_shared;

  cwb_clock_reset u_clk (
    .clk_full        (clk_full),
    .clk_red         (clk_red),
    .clk_scan        (clk_scan),
    .clk_sel         (clk_sel),
    .test_mode       (test_mode),
    .clk_rst_n       (clk_rst_n),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .idle            (idle),
    .wake            (in_valid),
    .mbist_hold      (mbist_hold),
    .mbist_active    (mbist_active),
    .clk_core        (clk_core),
    .clk_ctl         (clk_ctl),
    .clk_ctl_out     (clk_ctl_out),
    .gclk_free       (gclk_free),
    .gclk_qm         (gclk_qm),
    .gclk_cap        (gclk_cap),
    .gclk_pk         (gclk_pk),
    .gclk_bch        (gclk_bch),
    .gclk_ldpc       (gclk_ldpc),
    .gclk_eg         (gclk_eg),
    .gclk_bank       (gclk_bank),
    .gclk_link       (gclk_link),
    .gclk_range      (gclk_range),
    .core_rst_n_sync (core_rst_n_sync),
    .core_port_rst_n (core_port_rst_n),
    .ctl_rst_n_sync  (ctl_rst_n_sync),
    .ctl_port_rst_n  (ctl_port_rst_n),
    .switching       (switching),
    .clock_select    (clock_select),
    .core_in_reset   (core_in_reset),
    .mbist_rst_n     (mbist_rst_n)
    ,
    .clock_reset     (clock_reset)
  );

  cwb_idle_monitor u_idle (
    .clk           (gclk_free),
    .rst_n         (core_rst_n_sync),
    .ctl_rst_n     (ctl_rst_n_sync),
    .qm_empty      (qm_empty),
    .packer_busy   (packer_busy),
    .capacity_busy (capacity_busy),
    .bch_busy      (bch_busy),
    .ldpc_busy     (ldpc_busy),
    .egress_busy   (egress_busy),
    .control_busy  (control_busy),
    .credits_home  (credits_home),
    .idle          (idle),
    .switch_ready  (switch_ready)
  );

  cwb_control u_ctl (
    .clk                    (clk_ctl),
    .rst_n                  (ctl_rst_n_sync),
    .port_rst_n             (ctl_port_rst_n),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .ctl_enable             (ctl_enable),
    .ctl_max_frame_cells    (ctl_max_frame_cells),
    .ctl_credit_init        (ctl_credit_init),
    .ctl_credit_load_toggle (ctl_credit_load_toggle),
    .ctl_cell_limit         (ctl_cell_limit),
    .status_idle            (idle),
    .status_switch_ready    (switch_ready),
    .status_clock_select    (clock_select),
    .status_switching       (switching),
    .status_core_reset      (core_in_reset),
    .status_credit          (credit),
    .status_position        (cap_position),
    .status_codewords       (codewords),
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
    .mbist_record_shared    (mbist_record_shared),
    .rng_req_toggle         (rng_req_toggle),
    .rng_req_write          (rng_req_write),
    .rng_req_addr           (rng_req_addr),
    .rng_req_wdata          (rng_req_wdata),
    .rng_req_wstrb          (rng_req_wstrb),
    .rng_ack_toggle         (rng_ack_toggle),
    .rng_ack_rdata          (rng_ack_rdata),
    .rng_ack_err            (rng_ack_err),
    .busy                   (control_busy)
  );

  cwb_queue_manager u_qm (
    .clk             (gclk_qm),
    .clk_free        (gclk_free),
    .clk_bank        (gclk_bank),
    .clk_link        (gclk_link),
    .rst_n           (core_rst_n_sync),
    .port_rst_n      (core_port_rst_n),
    .switching       (switching | mbist_pending),
    .test_mode       (test_mode),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_channel      (in_channel),
    .in_profile      (in_profile),
    .in_sof          (in_sof),
    .in_eof          (in_eof),
    .in_bytes        (in_bytes),
    .in_room         (in_room),
    .max_frame_cells (ctl_max_frame_cells),
    .cell_limit      (ctl_cell_limit),
    .q_eligible      (q_eligible),
    .st_queue        (st_queue),
    .st_bytes        (st_bytes),
    .st_cbytes       (st_cbytes),
    .rd_cmd_valid    (rd_cmd_valid),
    .rd_cmd_ready    (rd_cmd_ready),
    .rd_cmd_queue    (rd_cmd_queue),
    .rd_cmd_bytes    (rd_cmd_bytes),
    .walk_start      (walk_start),
    .walk_bytes      (walk_bytes),
    .walk_done       (walk_done),
    .walk_left       (walk_left),
    .walk_pointer_valid (walk_pointer_valid),
    .walk_pointer    (walk_pointer),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_nbytes       (rd_nbytes),
    .rd_end          (rd_end),
    .rd_settled      (rd_settled),
    .qm_empty        (qm_empty),
    .mbist_select    (mbist_select),
    .mbist_ce        (mbist_port_ce),
    .mbist_we        (mbist_port_we),
    .mbist_addr      (mbist_port_addr),
    .mbist_even      (mbist_port_even),
    .mbist_odd       (mbist_port_odd),
    .bank_rdata      (bank_rdata),
    .link_rdata      (link_rdata)
  );

  cwb_capacity u_cap (
    .clk             (gclk_cap),
    .clk_range       (gclk_range),
    .rst_n           (core_rst_n_sync),
    .ctl_rst_n       (ctl_rst_n_sync),
    .test_mode       (test_mode),
    .cap_req_valid   (cap_req_valid),
    .cap_req_ready   (cap_req_ready),
    .cap_req_channel (cap_req_channel),
    .cap_req_profile (cap_req_profile),
    .cap_req_full    (cap_req_full),
    .cap_req_cbytes  (cap_req_cbytes),
    .cap_ans_valid   (cap_ans_valid),
    .cap_ans_start   (cap_ans_start),
    .cap_ans_dbytes  (cap_ans_dbytes),
    .cap_ans_short   (cap_ans_short),
    .cap_position    (cap_position),
    .rng_req_toggle  (rng_req_toggle),
    .rng_req_write   (rng_req_write),
    .rng_req_addr    (rng_req_addr),
    .rng_req_wdata   (rng_req_wdata),
    .rng_req_wstrb   (rng_req_wstrb),
    .rng_ack_toggle  (rng_ack_toggle),
    .rng_ack_rdata   (rng_ack_rdata),
    .rng_ack_err     (rng_ack_err),
    .busy            (capacity_busy),
    .mbist_rst_n     (mbist_rst_n),
    .mbist_select    (mbist_select),
    .mbist_ce        (mbist_issue_ce),
    .mbist_we        (mbist_issue_we),
    .mbist_addr      (mbist_issue_addr),
    .mbist_even      (mbist_port_even),
    .mbist_odd       (mbist_port_odd),
    .range_rdata     (range_rdata)
  );

  // the controller runs on the always-open root, on a copy of the core reset that its run does not hold
  cwb_mbist u_mbist (
    .clk               (gclk_free),
    .rst_n             (mbist_rst_n),
    .test_mode         (test_mode),
    .ctl_rst_n         (ctl_rst_n_sync),
    .start             (mbist_start),
    .switch_ready      (switch_ready),
    .ctl_enable        (ctl_enable),
    .switching         (switching),
    .pending           (mbist_pending),
    .active            (mbist_active),
    .hold              (mbist_hold),
    .select            (mbist_select),
    .issue_ce          (mbist_issue_ce),
    .issue_we          (mbist_issue_we),
    .issue_addr        (mbist_issue_addr),
    .port_ce           (mbist_port_ce),
    .port_we           (mbist_port_we),
    .port_addr         (mbist_port_addr),
    .port_even         (mbist_port_even),
    .port_odd          (mbist_port_odd),
    .bank_rdata        (bank_rdata),
    .link_rdata        (link_rdata),
    .range_rdata       (range_rdata),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .refused           (mbist_refused),
    .switched          (mbist_switched),
    .fail              (mbist_fail),
    .record_valid      (mbist_record_valid),
    .record_address    (mbist_record_address),
    .record_bit        (mbist_record_bit),
    .record_macro      (mbist_record_macro),
    .record_element    (mbist_record_element),
    .record_background (mbist_record_background)
    ,
    .record_shared     (mbist_record_shared)
  );

  cwb_packer u_pk (
    .clk                (gclk_pk),
    .clk_free           (gclk_free),
    .rst_n              (core_rst_n_sync),
    .ctl_rst_n          (ctl_rst_n_sync),
    .clock_reset        (clock_reset),
    .test_mode          (test_mode),
    .enable             (ctl_enable),
    .credit_init        (ctl_credit_init),
    .credit_load_toggle (ctl_credit_load_toggle),
    .credit             (credit),
    .credits_home       (credits_home),
    .codewords          (codewords),
    .cw_credit          (cw_credit),
    .q_eligible         (q_eligible),
    .st_queue           (st_queue),
    .st_bytes           (st_bytes),
    .st_cbytes          (st_cbytes),
    .rd_cmd_valid       (rd_cmd_valid),
    .rd_cmd_ready       (rd_cmd_ready),
    .rd_cmd_queue       (rd_cmd_queue),
    .rd_cmd_bytes       (rd_cmd_bytes),
    .walk_start         (walk_start),
    .walk_bytes         (walk_bytes),
    .walk_done          (walk_done),
    .walk_left          (walk_left),
    .walk_pointer_valid (walk_pointer_valid),
    .walk_pointer       (walk_pointer),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (rd_data),
    .rd_nbytes          (rd_nbytes),
    .rd_end             (rd_end),
    .rd_settled         (rd_settled),
    .cap_req_valid      (cap_req_valid),
    .cap_req_ready      (cap_req_ready),
    .cap_req_channel    (cap_req_channel),
    .cap_req_profile    (cap_req_profile),
    .cap_req_full       (cap_req_full),
    .cap_req_cbytes     (cap_req_cbytes),
    .cap_ans_valid      (cap_ans_valid),
    .cap_ans_start      (cap_ans_start),
    .cap_ans_dbytes     (cap_ans_dbytes),
    .cap_ans_short      (cap_ans_short),
    .ncp_rec_valid      (ncp_rec_valid),
    .ncp_rec_ready      (ncp_rec_ready),
    .ncp_rec_data       (ncp_rec_data),
    .ncp_rec_channel    (ncp_rec_channel),
    .bch_in_valid       (bch_in_valid),
    .bch_in_ready       (bch_in_ready),
    .bch_in_data        (bch_in_data),
    .bch_in_start       (bch_in_start),
    .bch_in_last        (bch_in_last),
    .bch_in_odd         (bch_in_odd),
    .bch_in_channel     (bch_in_channel),
    .busy               (packer_busy)
  );

  cwb_bch u_bch (
    .clk            (gclk_bch),
    .rst_n          (core_rst_n_sync),
    .bch_in_valid   (bch_in_valid),
    .bch_in_ready   (bch_in_ready),
    .bch_in_data    (bch_in_data),
    .bch_in_start   (bch_in_start),
    .bch_in_last    (bch_in_last),
    .bch_in_odd     (bch_in_odd),
    .bch_in_channel (bch_in_channel),
    .enc_valid      (enc_valid),
    .enc_ready      (enc_ready),
    .enc_data       (enc_data),
    .enc_start      (enc_start),
    .enc_last       (enc_last),
    .enc_odd        (enc_odd),
    .enc_channel    (enc_channel),
    .busy           (bch_busy)
  );

  cwb_ldpc #(
    .CIRC_PER_CYCLE (CIRC_PER_CYCLE)
  ) u_ldpc (
    .clk          (gclk_ldpc),
    .rst_n        (core_rst_n_sync),
    .enc_valid    (enc_valid),
    .enc_ready    (enc_ready),
    .enc_data     (enc_data),
    .enc_start    (enc_start),
    .enc_last     (enc_last),
    .enc_odd      (enc_odd),
    .enc_channel  (enc_channel),
    .info_valid   (info_valid),
    .info_ready   (info_ready),
    .info_data    (info_data),
    .info_start   (info_start),
    .info_last    (info_last),
    .info_odd     (info_odd),
    .info_channel (info_channel),
    .par_valid    (par_valid),
    .par_ready    (par_ready),
    .par_data     (par_data),
    .par_first    (par_first),
    .par_last     (par_last),
    .par_odd      (par_odd),
    .busy         (ldpc_busy)
  );

  cwb_egress u_eg (
    .clk             (gclk_eg),
    .rst_n           (core_rst_n_sync),
    .port_rst_n      (core_port_rst_n),
    .switching       (switching),
    .info_valid      (info_valid),
    .info_ready      (info_ready),
    .info_data       (info_data),
    .info_start      (info_start),
    .info_last       (info_last),
    .info_odd        (info_odd),
    .info_channel    (info_channel),
    .par_valid       (par_valid),
    .par_ready       (par_ready),
    .par_data        (par_data),
    .par_first       (par_first),
    .par_last        (par_last),
    .par_odd         (par_odd),
    .ncp_rec_valid   (ncp_rec_valid),
    .ncp_rec_ready   (ncp_rec_ready),
    .ncp_rec_data    (ncp_rec_data),
    .ncp_rec_channel (ncp_rec_channel),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_data         (cw_data),
    .cw_channel      (cw_channel),
    .cw_start        (cw_start),
    .cw_last         (cw_last),
    .cw_odd          (cw_odd),
    .ncp_valid       (ncp_valid),
    .ncp_ready       (ncp_ready),
    .ncp_data        (ncp_data),
    .ncp_channel     (ncp_channel),
    .busy            (egress_busy)
  );

  // chains are stitched after placement, which also drives scan_out through scan_en
  assign scan_out = '0;

endmodule
