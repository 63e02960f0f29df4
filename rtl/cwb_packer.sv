module cwb_packer (
  input  logic             clk,
  input  logic             clk_free,
  input  logic             rst_n,
  input  logic             ctl_rst_n,
  input  logic             clock_reset,
  input  logic             test_mode,

  input  logic             enable,
  input  logic [3:0][7:0]  credit_init,
  input  logic [3:0]       credit_load_toggle,
  output logic [3:0][7:0]  credit,
  output logic             credits_home,
  output logic [3:0][31:0] codewords,
  input  logic [3:0]       cw_credit,

  input  logic [31:0]      q_eligible,
  output logic [4:0]       st_queue,
  input  logic [14:0]      st_bytes,
  input  logic [14:0]      st_cbytes,

  output logic             rd_cmd_valid,
  input  logic             rd_cmd_ready,
  output logic [4:0]       rd_cmd_queue,
  output logic [10:0]      rd_cmd_bytes,
  output logic             walk_start,
  output logic [10:0]      walk_bytes,
  input  logic             walk_done,
  input  logic [10:0]      walk_left,
  input  logic             walk_pointer_valid,
  input  logic [10:0]      walk_pointer,
  input  logic             rd_valid,
  output logic             rd_ready,
  input  logic [63:0]      rd_data,
  input  logic [3:0]       rd_nbytes,
  input  logic             rd_end,
  input  logic             rd_settled,

  output logic             cap_req_valid,
  input  logic             cap_req_ready,
  output logic [1:0]       cap_req_channel,
  output logic [2:0]       cap_req_profile,
  output logic             cap_req_full,
  output logic [10:0]      cap_req_cbytes,
  input  logic             cap_ans_valid,
  input  logic [12:0]      cap_ans_start,
  input  logic [10:0]      cap_ans_dbytes,
  input  logic             cap_ans_short,

  output logic             ncp_rec_valid,
  input  logic             ncp_rec_ready,
  output logic [31:0]      ncp_rec_data,
  output logic [1:0]       ncp_rec_channel,

  output logic             bch_in_valid,
  input  logic             bch_in_ready,
  output logic [15:0]      bch_in_data,
  output logic             bch_in_start,
  output logic             bch_in_last,
  output logic             bch_in_odd,
  output logic [1:0]       bch_in_channel,

  output logic             busy
);

  typedef enum logic [2:0] {SCAN, PROFILE, LOOKUP, EVAL, MEASURE, REQUEST, ANSWER, SETTLE} state_t;

  localparam logic [14:0] FULL_BYTES = 15'd1779;

  state_t      state;
  logic [3:0]  credit_ok;
  logic [3:0]  commit_toggle;
  logic [3:0]  channel_request;
  logic        channel_found;
  logic [1:0]  channel_pick;
  logic        profile_found;
  logic [2:0]  profile_pick;
  logic [1:0]  last_channel;
  logic [3:0][2:0] last_profile;
  logic [1:0]  channel;
  logic [2:0]  profile;
  logic [7:0]  profile_eligible;
  logic        full;
  logic [10:0] take;
  logic [10:0] fed;
  logic        room;
  logic        commit;
  logic [1:0]  settle;

  logic [1:0]  desc_count;
  logic        desc_head;
  logic [1:0]  desc_channel [2];
  logic [10:0] desc_dbytes [2];
  logic        desc_done;
  logic        desc_startable;
  logic        gearbox_busy;

  cwb_credit_counter u_credit (
    .clk           (clk_free),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .clock_reset   (clock_reset),
    .test_mode     (test_mode),
    .credit_init   (credit_init),
    .load_toggle   (credit_load_toggle),
    .commit_toggle (commit_toggle),
    .cw_credit     (cw_credit),
    .credit        (credit),
    .credit_ok     (credit_ok),
    .credits_home  (credits_home)
  );

  // channel, then profile, each round robin from the last one served
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_request[c] = credit_ok[c] && q_eligible[8 * c +: 8] != 8'd0;
    end
  end

  cwb_round_robin #(.N(4)) u_channel_pick (
    .request (channel_request),
    .last    (last_channel),
    .found   (channel_found),
    .pick    (channel_pick)
  );

  cwb_round_robin #(.N(8)) u_profile_pick (
    .request (profile_eligible),
    .last    (last_profile[channel]),
    .found   (profile_found),
    .pick    (profile_pick)
  );

  assign st_queue = {channel, profile};
  assign room = desc_count != 2'd2 && !ncp_rec_valid;
  assign cap_req_valid = state == REQUEST && room && enable && credit_ok[channel];
  assign commit = cap_req_valid && cap_req_ready;
  assign cap_req_channel = channel;
  assign cap_req_profile = profile;
  assign cap_req_full = full;
  assign cap_req_cbytes = take;
  assign walk_bytes = take;
  assign fed = take - walk_left;

  // decision, made while the previous codeword streams
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN;
      last_channel <= 2'd3;
      last_profile <= {4{3'd7}};
      commit_toggle <= 4'd0;
      codewords <= '0;
      rd_cmd_valid <= 1'b0;
      ncp_rec_valid <= 1'b0;
      settle <= 2'd0;
      walk_start <= 1'b0;
    end else begin
      walk_start <= 1'b0;
      if (rd_cmd_valid && rd_cmd_ready) begin
        rd_cmd_valid <= 1'b0;
      end
      if (ncp_rec_valid && ncp_rec_ready) begin
        ncp_rec_valid <= 1'b0;
      end
      case (state)
        SCAN: begin
          if (enable && room && channel_found) begin
            channel <= channel_pick;
            profile_eligible <= q_eligible[8 * channel_pick +: 8];
            state <= PROFILE;
          end
        end
        PROFILE: begin
          profile <= profile_pick;
          state <= profile_found ? LOOKUP : SCAN;
        end
        LOOKUP: begin
          state <= EVAL;
        end
        EVAL: begin
          full <= st_bytes >= FULL_BYTES;
          take <= st_bytes >= FULL_BYTES ? FULL_BYTES[10:0] : st_cbytes[10:0];
          // the walk reads the head of the queue through the reader's command, which is idle here
          rd_cmd_queue <= {channel, profile};
          walk_start <= st_bytes >= FULL_BYTES || st_cbytes != 15'd0;
          state <= (st_bytes >= FULL_BYTES || st_cbytes != 15'd0) ? MEASURE : SCAN;
        end
        MEASURE: begin
          // the codeword ends before the first cell that the reader could deliver late, and the walk gives
          // the first frame start within it
          if (walk_done) begin
            take <= fed;
            if (walk_left != 11'd0) begin
              full <= 1'b0;
            end
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!enable || !credit_ok[channel]) begin
            state <= SCAN;
          end else if (commit) begin
            commit_toggle[channel] <= !commit_toggle[channel];
            codewords[channel] <= codewords[channel] + 32'd1;
            last_channel <= channel;
            last_profile[channel] <= profile;
            rd_cmd_valid <= 1'b1;
            rd_cmd_bytes <= take;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (cap_ans_valid) begin
            ncp_rec_valid <= 1'b1;
            ncp_rec_channel <= channel;
            ncp_rec_data <= {profile, cap_ans_start, walk_pointer_valid, walk_pointer_valid ? walk_pointer : 11'd0,
                             cap_ans_short, 3'd0};
            state <= SETTLE;
          end
        end
        SETTLE: begin
          // the queue's counts and eligibility show the command two cycles after the reader takes it
          if (!rd_cmd_valid) begin
            settle <= settle + 2'd1;
            if (settle == 2'd2) begin
              settle <= 2'd0;
              state <= SCAN;
            end
          end
        end
        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  // committed codewords, oldest streaming
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= 2'd0;
      desc_head <= 1'b0;
    end else begin
      if (state == ANSWER && cap_ans_valid) begin
        desc_channel[desc_head ^ desc_count[0]] <= channel;
        desc_dbytes[desc_head ^ desc_count[0]] <= cap_ans_dbytes;
      end
      if (desc_done) begin
        desc_head <= !desc_head;
      end
      desc_count <= desc_count + {1'b0, state == ANSWER && cap_ans_valid} - {1'b0, desc_done};
    end
  end

  // a codeword goes to the encoder only after its record has left
  assign desc_startable = desc_count == 2'd2 || !ncp_rec_valid;

  cwb_packer_gearbox u_gearbox (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_count != 2'd0),
    .desc_startable (desc_startable),
    .desc_channel   (desc_channel[desc_head]),
    .desc_dbytes    (desc_dbytes[desc_head]),
    .desc_done      (desc_done),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_nbytes      (rd_nbytes),
    .rd_end         (rd_end),
    .rd_settled     (rd_settled),
    .bch_in_valid   (bch_in_valid),
    .bch_in_ready   (bch_in_ready),
    .bch_in_data    (bch_in_data),
    .bch_in_start   (bch_in_start),
    .bch_in_last    (bch_in_last),
    .bch_in_odd     (bch_in_odd),
    .bch_in_channel (bch_in_channel),
    .busy           (gearbox_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= state != SCAN || desc_count != 2'd0 || ncp_rec_valid || rd_cmd_valid || gearbox_busy;
    end
  end

endmodule
