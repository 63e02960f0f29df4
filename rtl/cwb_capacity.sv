module cwb_capacity (
  input  logic             clk,
  input  logic             clk_range,
  input  logic             rst_n,
  input  logic             ctl_rst_n,
  input  logic             test_mode,

  input  logic             cap_req_valid,
  output logic             cap_req_ready,
  input  logic [1:0]       cap_req_channel,
  input  logic [2:0]       cap_req_profile,
  input  logic             cap_req_full,
  input  logic [10:0]      cap_req_cbytes,
  output logic             cap_ans_valid,
  output logic [12:0]      cap_ans_start,
  output logic [10:0]      cap_ans_dbytes,
  output logic             cap_ans_short,
  output logic [3:0][12:0] cap_position,

  input  logic             rng_req_toggle,
  input  logic             rng_req_write,
  input  logic [10:0]      rng_req_addr,
  input  logic [31:0]      rng_req_wdata,
  input  logic [3:0]       rng_req_wstrb,
  output logic             rng_ack_toggle,
  output logic [31:0]      rng_ack_rdata,
  output logic             rng_ack_err,

  output logic             busy,

  input  logic             mbist_rst_n,
  input  logic             mbist_select,
  input  logic             mbist_ce,
  input  logic             mbist_we,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_even,
  input  logic             mbist_odd,
  output logic [1:0][127:0] range_rdata
);

  localparam int BITS = 18;
  localparam int SUBS = 14;
  localparam logic [10:0] FULL_BYTES = 11'd1779;
  localparam logic [BITS-1:0] FULL_CODEWORD_BITS = BITS'(16200);
  localparam logic [BITS-1:0] PARITY_BITS = BITS'(1968);

  typedef enum logic [4:0] {
    IDLE,
    RANGE_WAIT,
    RANGE_DATA,
    RANGE_MERGE,
    RANGE_WRITE,
    START_PASS,
    START_SELECT,
    START_PRODUCT,
    START_BITS,
    CAPACITY,
    DECIDE,
    ANSWER,
    END_TARGET,
    WRAP_START,
    WRAP_DIVIDE,
    END_PASS,
    END_OFFSET,
    END_START,
    END_DIVIDE,
    END_UPDATE
  } state_t;

  state_t          state;
  logic [127:0]    word;
  logic            divide_start;
  logic            divide_done;
  logic [BITS-1:0] dividend;
  logic [BITS-2:0] divisor;
  logic [BITS-1:0] quotient;
  logic [BITS-2:0] remainder;
  logic [BITS-1:0] codeword_last;
  logic [BITS-1:0] end_offset;

  // range access handshake
  logic        access_taken;
  logic        access_drop;
  logic        access_write;
  logic [10:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        request_seen;

  logic        ctl_rst_late_n;
  logic        ctl_active;

  assign request_seen = (rng_req_toggle != rng_ack_toggle) && !access_taken;

  // the ctl registers take their reset on the edge that releases it, so the ctl reset is held
  // one cycle longer here for the toggles to be aligned on their reset values
  always_ff @(posedge clk) begin
    ctl_rst_late_n <= ctl_rst_n;
  end

  assign ctl_active = ctl_rst_n && ctl_rst_late_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_taken <= 1'b0;
    end else if (request_seen && ctl_active) begin
      access_taken <= 1'b1;
    end else if (access_done) begin
      access_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && ctl_active) begin
      access_write <= rng_req_write;
      access_addr <= rng_req_addr;
      access_wdata <= rng_req_wdata;
      access_wstrb <= rng_req_wstrb;
    end
  end

  // a ctl reset drops a request that is not yet taken. One already taken still completes, but
  // without an acknowledge, because the ctl side has forgotten it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_drop <= 1'b0;
    end else if (!access_taken) begin
      access_drop <= 1'b0;
    end else if (!ctl_active) begin
      access_drop <= 1'b1;
    end
  end

  // the acknowledge toggle follows the request toggle during a ctl reset, so both sides leave
  // the reset aligned. During a core reset every request is answered at once with an error.
  always_ff @(posedge clk) begin
    if (!ctl_active) begin
      rng_ack_toggle <= rng_req_toggle;
      rng_ack_rdata <= '0;
      rng_ack_err <= 1'b0;
    end else if (access_done && !access_drop) begin
      rng_ack_toggle <= !rng_ack_toggle;
      if (!access_write) begin
        rng_ack_rdata <= access_rdata;
      end
      rng_ack_err <= 1'b0;
    end else if (!rst_n && request_seen) begin
      rng_ack_toggle <= !rng_ack_toggle;
      rng_ack_rdata <= '0;
      rng_ack_err <= 1'b1;
    end
  end

  // request from the packer
  logic             request_held;
  logic [1:0]       walk_channel;
  logic [2:0]       walk_profile;
  logic             walk_full;
  logic [10:0]      walk_cbytes;
  logic [12:0]      walk_position;
  logic [3:0][12:0] position;
  logic             request_accept;
  logic             pass_start;
  logic             pass_done;
  logic             end_pass;

  assign cap_req_ready = rst_n && state == IDLE && !access_taken && !request_held;
  assign request_accept = cap_req_valid && cap_req_ready;
  assign pass_start = (state == IDLE && !access_taken && (request_held || cap_req_valid))
                   || (state == WRAP_DIVIDE && divide_done);
  assign cap_position = position;

  // the position update after an answer counts as busy, so the unit is never stopped inside a walk
  assign busy = access_taken || (rng_req_toggle != rng_ack_toggle) || state != IDLE || request_held;

  always_ff @(posedge clk) begin
    if (request_accept) begin
      walk_channel <= cap_req_channel;
      walk_profile <= cap_req_profile;
      walk_full <= cap_req_full;
      walk_cbytes <= cap_req_cbytes;
      walk_position <= position[cap_req_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pass <= 1'b0;
    end else if (pass_start) begin
      end_pass <= state == WRAP_DIVIDE;
    end
  end

  // RAM port
  logic         ram_ce;
  logic         ram_we;
  logic         ram_sel;
  logic         ram_walk;
  logic [7:0]   ram_addr;
  logic [127:0] rdata_0;
  logic [127:0] rdata_1;
  logic         issuing;
  logic [3:0]   issue_index;
  logic         issue_now;
  logic         range_read_now;
  logic         range_write_now;
  logic         symbol_ended;
  logic [127:0] merged;
  logic [127:0] ram_wdata;

  assign issue_now = issuing && !symbol_ended;
  assign range_read_now = state == IDLE && access_taken;
  assign range_write_now = state == RANGE_MERGE && access_write;

  // lane selected by compare, not by a variable part-select, which one simulator reads out of range
  always_comb begin
    merged = word;
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < 4; b++) begin
        if (access_addr[1:0] == 2'(lane) && access_wstrb[b]) begin
          merged[32*lane + 8*b +: 8] = access_wdata[8*b +: 8];
        end
      end
    end
  end

  // the self-test drives the port ahead of its registers, which therefore take the controller's reset
  // and keep running while a run holds the core in reset
  always_ff @(posedge clk) begin
    if (!mbist_rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (mbist_select) begin
      ram_ce <= mbist_ce;
      ram_we <= mbist_we;
    end else begin
      ram_ce <= issue_now || range_read_now || range_write_now;
      ram_we <= range_write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_select) begin
      ram_addr <= mbist_addr;
    end else if (issue_now) begin
      ram_addr <= {walk_channel[0], walk_profile, issue_index};
      ram_sel <= walk_channel[1];
      ram_walk <= 1'b1;
    end else if (range_read_now) begin
      ram_addr <= access_addr[9:2];
      ram_sel <= access_addr[10];
      ram_walk <= 1'b0;
    end
  end

  // a run tests both tables at once
  assign ram_wdata = mbist_select ? {64{mbist_odd, mbist_even}} : merged;

  sram_256x128 u_range_0 (
    .clk       (clk_range),
    .test_mode (test_mode),
    .ce        (ram_ce && (mbist_select || (!ram_sel && rst_n))),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (rdata_0)
  );

  sram_256x128 u_range_1 (
    .clk       (clk_range),
    .test_mode (test_mode),
    .ce        (ram_ce && (mbist_select || (ram_sel && rst_n))),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (rdata_1)
  );

  assign range_rdata = {rdata_1, rdata_0};

  // read data capture
  logic         read_valid;
  logic         read_sel;
  logic         read_walk;
  logic [3:0]   read_index;
  logic         word_valid;
  logic         word_walk;
  logic [3:0]   word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= ram_ce && !ram_we;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_ce) begin
      read_sel <= ram_sel;
      read_walk <= ram_walk;
      read_index <= ram_addr[3:0];
    end
    if (read_valid) begin
      word <= read_sel ? rdata_1 : rdata_0;
      word_walk <= read_walk;
      word_index <= read_index;
    end
  end

  assign access_rdata = word[32*access_addr[1:0] +: 32];
  assign access_done = rst_n && ((state == RANGE_MERGE && !access_write) || state == RANGE_WRITE);

  // word issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (pass_start) begin
      issuing <= 1'b1;
    end else if (symbol_ended || issue_index == 4'd15) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      issue_index <= '0;
    end else if (issuing) begin
      issue_index <= issue_index + 1'b1;
    end
  end

  // lane decode and products
  logic [3:0]           lane_last;
  logic [3:0][3:0]      lane_load;
  logic [3:0][12:0]     lane_count;
  logic [3:0]           lane_in;
  logic                 word_take;
  logic                 word_final;
  logic                 x_valid;
  logic                 x_final;
  logic [3:0][3:0]      x_load;
  logic [3:0][SUBS-1:0] x_count;
  logic [3:0][BITS-1:0] x_bits;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_last[lane] = word[32*lane+31];
      lane_load[lane] = word[32*lane+16 +: 4];
      lane_count[lane] = word[32*lane +: 13];
    end
  end

  assign lane_in[0] = 1'b1;
  assign lane_in[1] = !lane_last[0];
  assign lane_in[2] = !lane_last[0] && !lane_last[1];
  assign lane_in[3] = !lane_last[0] && !lane_last[1] && !lane_last[2];
  assign word_take = word_valid && word_walk && !symbol_ended;
  assign word_final = (|lane_last) || word_index == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_ended <= 1'b0;
    end else if (pass_start) begin
      symbol_ended <= 1'b0;
    end else if (word_take && word_final) begin
      symbol_ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= word_take;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      x_final <= word_final;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_in[lane]) begin
          x_load[lane] <= lane_load[lane];
          x_count[lane] <= SUBS'(lane_count[lane]) + 1'b1;
          x_bits[lane] <= BITS'(lane_count[lane]) * BITS'(lane_load[lane]) + BITS'(lane_load[lane]);
        end else begin
          x_load[lane] <= '0;
          x_count[lane] <= '0;
          x_bits[lane] <= '0;
        end
      end
    end
  end

  // sums within the word
  logic                 y_valid;
  logic                 y_final;
  logic [3:0][3:0]      y_load;
  logic [4:1][SUBS-1:0] y_count_sum;
  logic [4:1][BITS-1:0] y_bits_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      y_final <= x_final;
      y_load <= x_load;
      y_count_sum[1] <= x_count[0];
      y_count_sum[2] <= x_count[0] + x_count[1];
      y_count_sum[3] <= x_count[0] + x_count[1] + x_count[2];
      y_count_sum[4] <= x_count[0] + x_count[1] + x_count[2] + x_count[3];
      y_bits_sum[1] <= x_bits[0];
      y_bits_sum[2] <= x_bits[0] + x_bits[1];
      y_bits_sum[3] <= x_bits[0] + x_bits[1] + x_bits[2];
      y_bits_sum[4] <= x_bits[0] + x_bits[1] + x_bits[2] + x_bits[3];
    end
  end

  // running counts, wide enough for a symbol of up to 8,192 subcarriers
  logic                 z_valid;
  logic                 z_final;
  logic [3:0][3:0]      z_load;
  logic [SUBS-1:0]      subcarrier_run;
  logic [BITS-1:0]      bits_run;
  logic [4:0][SUBS-1:0] z_bound;
  logic [4:0][BITS-1:0] z_cumulative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      subcarrier_run <= '0;
      bits_run <= '0;
    end else if (y_valid) begin
      subcarrier_run <= subcarrier_run + y_count_sum[4];
      bits_run <= bits_run + y_bits_sum[4];
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      z_final <= y_final;
      z_load <= y_load;
      z_bound[0] <= subcarrier_run;
      z_cumulative[0] <= bits_run;
      for (int k = 1; k < 5; k++) begin
        z_bound[k] <= subcarrier_run + y_count_sum[k];
        z_cumulative[k] <= bits_run + y_bits_sum[k];
      end
    end
  end

  // compare against the position or the codeword budget, first hit
  logic [BITS-1:0] target;
  logic [3:0]      lane_hit;
  logic [3:0]      lane_nonzero;
  logic [1:0]      hit_lane;
  logic [1:0]      nonzero_lane;
  logic            hit_found;
  logic [SUBS-1:0] hit_start;
  logic [3:0]      hit_load;
  logic [BITS-1:0] hit_bits;
  logic            first_found;
  logic [SUBS-1:0] first_start;
  logic [BITS-1:0] total_bits;
  logic [SUBS-1:0] total_subcarriers;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_nonzero[lane] = z_load[lane] != 4'd0;
      if (end_pass) begin
        lane_hit[lane] = z_cumulative[lane+1] >= target;
      end else begin
        lane_hit[lane] = lane_nonzero[lane] && z_bound[lane+1] > SUBS'(walk_position);
      end
    end
    hit_lane = 2'd3;
    for (int lane = 2; lane >= 0; lane--) begin
      if (lane_hit[lane]) begin
        hit_lane = 2'(lane);
      end
    end
    nonzero_lane = 2'd3;
    for (int lane = 2; lane >= 0; lane--) begin
      if (lane_nonzero[lane]) begin
        nonzero_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      hit_found <= 1'b0;
      first_found <= 1'b0;
    end else begin
      pass_done <= z_valid && z_final;
      if (pass_start) begin
        hit_found <= 1'b0;
        first_found <= 1'b0;
      end else if (z_valid) begin
        if (|lane_hit) begin
          hit_found <= 1'b1;
        end
        if (|lane_nonzero) begin
          first_found <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid && !hit_found && |lane_hit) begin
      hit_start <= z_bound[hit_lane];
      hit_load <= z_load[hit_lane];
      hit_bits <= z_cumulative[hit_lane];
    end
    if (z_valid && !first_found && |lane_nonzero) begin
      first_start <= z_bound[nonzero_lane];
    end
    if (z_valid && z_final) begin
      total_bits <= z_cumulative[4];
      total_subcarriers <= z_bound[4];
    end
  end

  // shared divider
  assign divide_start = state == WRAP_START || state == END_START;

  // the end of a codeword is first taken modulo the symbol's bits, so a codeword that spans
  // many symbols costs one division rather than one walk per symbol
  assign dividend = end_pass ? end_offset : codeword_last;
  assign divisor = end_pass ? (BITS-1)'(hit_load) : total_bits[BITS-2:0];

  cwb_divider #(
    .DIVIDEND_WIDTH (BITS),
    .DIVISOR_WIDTH  (BITS - 1)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  (dividend),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient),
    .remainder (remainder)
  );

  // start subcarrier, capacity and decision
  logic            wrapped;
  logic [12:0]     start_subcarrier;
  logic [12:0]     start_offset;
  logic [BITS-1:0] start_partial;
  logic [BITS-1:0] start_bits;
  logic [BITS-1:0] capacity;
  logic            capacity_fits;
  logic            capacity_low;
  logic [10:0]     room_bytes;
  logic [10:0]     data_bytes;
  logic            shortened;
  logic [SUBS-1:0] end_subcarrier;
  logic [SUBS-1:0] next_position;

  assign shortened = !walk_full && !capacity_fits;

  always_comb begin
    if (!shortened) begin
      data_bytes = FULL_BYTES;
    end else if (capacity_low || walk_cbytes > room_bytes) begin
      data_bytes = walk_cbytes;
    end else begin
      data_bytes = room_bytes;
    end
  end

  assign next_position = end_subcarrier + 1'b1;

  always_ff @(posedge clk) begin
    case (state)
      START_SELECT: begin
        wrapped <= !hit_found;
        if (!hit_found) begin
          start_subcarrier <= first_start[12:0];
        end else if (hit_start > SUBS'(walk_position)) begin
          start_subcarrier <= hit_start[12:0];
        end else begin
          start_subcarrier <= walk_position;
        end
        if (hit_found && hit_start < SUBS'(walk_position)) begin
          start_offset <= walk_position - hit_start[12:0];
        end else begin
          start_offset <= '0;
        end
      end
      START_PRODUCT: begin
        start_partial <= BITS'(start_offset) * BITS'(hit_load);
      end
      START_BITS: begin
        start_bits <= wrapped ? '0 : hit_bits + start_partial;
      end
      CAPACITY: begin
        capacity <= total_bits - start_bits;
      end
      DECIDE: begin
        capacity_fits <= capacity >= FULL_CODEWORD_BITS;
        capacity_low <= capacity < PARITY_BITS;
        room_bytes <= 11'((capacity - PARITY_BITS) >> 3);
      end
      END_TARGET: begin
        codeword_last <= start_bits + BITS'({cap_ans_dbytes, 3'b000}) + PARITY_BITS - 1'b1;
      end
      WRAP_DIVIDE: begin
        target <= BITS'(remainder) + 1'b1;
      end
      END_OFFSET: begin
        end_offset <= target - hit_bits - 1'b1;
      end
      END_DIVIDE: begin
        end_subcarrier <= hit_start + quotient[SUBS-1:0];
      end
      default: begin
      end
    endcase
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_ans_valid <= 1'b0;
      cap_ans_start <= '0;
      cap_ans_dbytes <= '0;
      cap_ans_short <= 1'b0;
    end else begin
      cap_ans_valid <= state == ANSWER;
      if (state == ANSWER) begin
        cap_ans_start <= start_subcarrier;
        cap_ans_dbytes <= data_bytes;
        cap_ans_short <= shortened;
      end
    end
  end

  // channel positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (state == END_UPDATE) begin
      if (next_position == total_subcarriers) begin
        position[walk_channel] <= '0;
      end else begin
        position[walk_channel] <= next_position[12:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 1'b0;
    end else if (request_accept) begin
      request_held <= 1'b1;
    end else if (state == END_UPDATE) begin
      request_held <= 1'b0;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_taken) begin
            state <= RANGE_WAIT;
          end else if (pass_start) begin
            state <= START_PASS;
          end
        end
        RANGE_WAIT: state <= RANGE_DATA;
        RANGE_DATA: state <= RANGE_MERGE;
        RANGE_MERGE: state <= access_write ? RANGE_WRITE : IDLE;
        RANGE_WRITE: state <= IDLE;
        START_PASS: begin
          if (pass_done) begin
            state <= START_SELECT;
          end
        end
        // a profile without loaded subcarriers is walked again until software gives it bits
        START_SELECT: state <= first_found ? START_PRODUCT : IDLE;
        START_PRODUCT: state <= START_BITS;
        START_BITS: state <= CAPACITY;
        CAPACITY: state <= DECIDE;
        DECIDE: state <= ANSWER;
        ANSWER: state <= END_TARGET;
        END_TARGET: state <= WRAP_START;
        WRAP_START: state <= WRAP_DIVIDE;
        WRAP_DIVIDE: begin
          if (divide_done) begin
            state <= END_PASS;
          end
        end
        END_PASS: begin
          if (pass_done) begin
            state <= END_OFFSET;
          end
        end
        END_OFFSET: state <= END_START;
        END_START: state <= END_DIVIDE;
        END_DIVIDE: begin
          if (divide_done) begin
            state <= END_UPDATE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
