module cwb_queue_manager (
  input  logic            clk,
  input  logic            clk_free,
  input  logic            clk_bank,
  input  logic            clk_link,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            switching,
  input  logic            test_mode,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [63:0]     in_data,
  input  logic [1:0]      in_channel,
  input  logic [2:0]      in_profile,
  input  logic            in_sof,
  input  logic            in_eof,
  input  logic [2:0]      in_bytes,
  output logic [3:0]      in_room,

  input  logic [8:0]      max_frame_cells,
  input  logic [3:0][8:0] cell_limit,

  output logic [31:0]     q_eligible,
  input  logic [4:0]      st_queue,
  output logic [14:0]     st_bytes,
  output logic [14:0]     st_cbytes,

  input  logic            rd_cmd_valid,
  output logic            rd_cmd_ready,
  input  logic [4:0]      rd_cmd_queue,
  input  logic [10:0]     rd_cmd_bytes,
  input  logic            walk_start,
  input  logic [10:0]     walk_bytes,
  output logic            walk_done,
  output logic [10:0]     walk_left,
  output logic            walk_pointer_valid,
  output logic [10:0]     walk_pointer,
  output logic            rd_valid,
  input  logic            rd_ready,
  output logic [63:0]     rd_data,
  output logic [3:0]      rd_nbytes,
  output logic            rd_end,
  output logic            rd_settled,

  output logic            qm_empty,

  input  logic            mbist_select,
  input  logic            mbist_ce,
  input  logic            mbist_we,
  input  logic [7:0]      mbist_addr,
  input  logic            mbist_even,
  input  logic            mbist_odd,
  output logic [7:0][63:0] bank_rdata,
  output logic [31:0]     link_rdata
);

  // a full codeword of data
  localparam logic [13:0] FULL_BYTES = 14'd1779;

  logic [13:0] queue_bytes [32];
  logic [13:0] complete_bytes [32];
  logic [7:0]  head_cell [32];
  logic [5:0]  head_pos [32];
  logic        head_sof [32];
  logic [3:0][8:0] channel_cells;
  logic [3:0][8:0] accepted_cells;

  logic        word_valid;
  logic [4:0]  word_queue;
  logic [3:0]  word_bytes;
  logic        word_eof;
  logic        word_new_cell;

  logic        accept;
  logic        cmd_block;
  logic [4:0]  finish_queue;
  logic [7:0]  walk_next_cell;
  logic [5:0]  walk_next_pos;
  logic        walk_next_sof;

  logic [13:0] word_queue_sum;
  logic [13:0] cmd_queue_left;
  logic [13:0] cmd_complete_left;
  logic [13:0] cmd_bytes_wide;

  logic        plan_valid;
  logic [2:0]  plan_bank;
  logic        bank_write;
  logic [2:0]  bank_write_select;
  logic [7:0]  bank_write_addr;
  logic [63:0] bank_wdata;
  logic        bank_read;
  logic [2:0]  bank_read_select;
  logic [7:0]  bank_read_addr;
  logic [7:0]  bank_read_here;
  logic [7:0]  bank_write_here;
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0][7:0] bank_addr;
  logic [63:0] bank_data;

  logic        ingress_link_write;
  logic [7:0]  ingress_link_addr;
  logic [31:0] ingress_link_wdata;
  logic        reader_link_request;
  logic [7:0]  reader_link_addr;
  logic        reader_link_grant;
  logic        free_write_request;
  logic [7:0]  free_write_addr;
  logic [7:0]  free_write_next;
  logic        free_write_grant;
  logic        free_read_request;
  logic [7:0]  free_read_addr;
  logic        free_read_grant;
  logic        walk_link_request;
  logic [7:0]  walk_link_addr;
  logic        walk_link_grant;
  logic        link_ce;
  logic        link_we;
  logic [7:0]  link_addr;
  logic [31:0] link_wdata;
  logic [7:0]  open_cell;
  logic        open_cell_valid;

  logic [2:0]  alloc_count;
  logic [7:0]  alloc_cell;
  logic        alloc_take;
  logic        release_valid;
  logic        release_done;
  logic [7:0]  release_first;
  logic [7:0]  release_last;
  logic [8:0]  release_count;
  logic [1:0]  release_channel;

  logic        ingress_busy;
  logic        reader_busy;
  logic        any_bytes;

  cwb_qm_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .switching       (switching),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_channel      (in_channel),
    .in_profile      (in_profile),
    .in_sof          (in_sof),
    .in_eof          (in_eof),
    .in_bytes        (in_bytes),
    .plan_valid      (plan_valid),
    .plan_bank       (plan_bank),
    .alloc_count     (alloc_count),
    .alloc_cell      (alloc_cell),
    .alloc_take      (alloc_take),
    .bank_write      (bank_write),
    .bank_select     (bank_write_select),
    .bank_addr       (bank_write_addr),
    .bank_wdata      (bank_wdata),
    .link_write      (ingress_link_write),
    .link_addr       (ingress_link_addr),
    .link_wdata      (ingress_link_wdata),
    .open_cell       (open_cell),
    .open_cell_valid (open_cell_valid),
    .word_valid      (word_valid),
    .word_queue      (word_queue),
    .word_bytes      (word_bytes),
    .word_eof        (word_eof),
    .word_new_cell   (word_new_cell),
    .busy            (ingress_busy)
  );

  cwb_qm_reader u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (rd_cmd_valid),
    .cmd_ready         (rd_cmd_ready),
    .cmd_queue         (rd_cmd_queue),
    .cmd_bytes         (rd_cmd_bytes),
    .cmd_block         (cmd_block),
    .head_cell         (head_cell[rd_cmd_queue]),
    .head_pos          (head_pos[rd_cmd_queue]),
    .finish_queue      (finish_queue),
    .link_read_request (reader_link_request),
    .link_read_addr    (reader_link_addr),
    .link_read_grant   (reader_link_grant),
    .link_rdata        (link_rdata),
    .open_cell         (open_cell),
    .open_cell_valid   (open_cell_valid),
    .release_valid     (release_valid),
    .release_done      (release_done),
    .release_first     (release_first),
    .release_last      (release_last),
    .release_count     (release_count),
    .plan_valid        (plan_valid),
    .plan_bank         (plan_bank),
    .bank_read         (bank_read),
    .bank_select       (bank_read_select),
    .bank_addr         (bank_read_addr),
    .bank_rdata        (bank_rdata),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_data           (rd_data),
    .rd_nbytes         (rd_nbytes),
    .rd_end            (rd_end),
    .rd_settled        (rd_settled),
    .busy              (reader_busy)
  );

  // The walk starts from the head of the queue that the packer has put on rd_cmd_queue. Where it stops
  // becomes the queue's head when the reader takes the command, so the next walk of a queue need not wait
  // for the reader.
  cwb_qm_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (walk_start),
    .start_bytes       (walk_bytes),
    .head_cell         (head_cell[rd_cmd_queue]),
    .head_pos          (head_pos[rd_cmd_queue]),
    .head_sof          (head_sof[rd_cmd_queue]),
    .done              (walk_done),
    .left              (walk_left),
    .next_cell         (walk_next_cell),
    .next_pos          (walk_next_pos),
    .next_sof          (walk_next_sof),
    .pointer_valid     (walk_pointer_valid),
    .pointer           (walk_pointer),
    .link_read_request (walk_link_request),
    .link_read_addr    (walk_link_addr),
    .link_read_grant   (walk_link_grant),
    .link_rdata        (link_rdata),
    .open_cell         (open_cell),
    .open_cell_valid   (open_cell_valid)
  );

  cwb_free_list u_free_list (
    .clk                (clk),
    .rst_n              (rst_n),
    .alloc_count        (alloc_count),
    .alloc_cell         (alloc_cell),
    .alloc_take         (alloc_take),
    .release_valid      (release_valid),
    .release_done       (release_done),
    .release_first      (release_first),
    .release_last       (release_last),
    .release_count      (release_count),
    .link_write_request (free_write_request),
    .link_write_addr    (free_write_addr),
    .link_write_next    (free_write_next),
    .link_write_grant   (free_write_grant),
    .link_read_request  (free_read_request),
    .link_read_addr     (free_read_addr),
    .link_read_grant    (free_read_grant),
    .link_read_next     (link_rdata[7:0])
  );

  // data banks, word k of every cell in bank k, and the self-test ahead of the ports
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_read_here[k] = bank_read && bank_read_select == 3'(k);
      bank_write_here[k] = bank_write && bank_write_select == 3'(k) && !bank_read_here[k];
      if (mbist_select) begin
        bank_ce[k] = mbist_ce;
        bank_we[k] = mbist_we;
        bank_addr[k] = mbist_addr;
      end else begin
        bank_ce[k] = bank_read_here[k] || bank_write_here[k];
        bank_we[k] = bank_write_here[k];
        bank_addr[k] = bank_read_here[k] ? bank_read_addr : bank_write_addr;
      end
    end
  end

  assign bank_data = mbist_select ? {32{mbist_odd, mbist_even}} : bank_wdata;

  sram_256x64 u_bank_0 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[0])
  );

  sram_256x64 u_bank_1 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[1])
  );

  sram_256x64 u_bank_2 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[2])
  );

  sram_256x64 u_bank_3 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[3]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[3])
  );

  sram_256x64 u_bank_4 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[4]),
    .we        (bank_we[4]),
    .addr      (bank_addr[4]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[4])
  );

  sram_256x64 u_bank_5 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[5]),
    .we        (bank_we[5]),
    .addr      (bank_addr[5]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[5])
  );

  sram_256x64 u_bank_6 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[6]),
    .we        (bank_we[6]),
    .addr      (bank_addr[6]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[6])
  );

  sram_256x64 u_bank_7 (
    .clk       (clk_bank),
    .test_mode (test_mode),
    .ce        (bank_ce[7]),
    .we        (bank_we[7]),
    .addr      (bank_addr[7]),
    .wdata     (bank_data),
    .rdata     (bank_rdata[7])
  );

  // Link RAM: the self-test, then ingress writes, then the reader, then the free list's joins, then the walk,
  // then the free list's refill. The walk goes before the refill so that a burst of short frames cannot hold
  // it back; the ingress then waits for free cells instead.
  assign reader_link_grant = reader_link_request && !ingress_link_write;
  assign free_write_grant = free_write_request && !ingress_link_write && !reader_link_request;
  assign walk_link_grant = walk_link_request && !ingress_link_write && !reader_link_request && !free_write_request;
  assign free_read_grant = free_read_request && !ingress_link_write && !reader_link_request && !free_write_request
                           && !walk_link_request;

  always_comb begin
    link_ce = 1'b1;
    link_we = 1'b0;
    link_addr = ingress_link_addr;
    link_wdata = ingress_link_wdata;
    if (mbist_select) begin
      link_ce = mbist_ce;
      link_we = mbist_we;
      link_addr = mbist_addr;
      link_wdata = {16{mbist_odd, mbist_even}};
    end else if (ingress_link_write) begin
      link_we = 1'b1;
    end else if (reader_link_request) begin
      link_addr = reader_link_addr;
    end else if (free_write_request) begin
      link_we = 1'b1;
      link_addr = free_write_addr;
      link_wdata = {24'd0, free_write_next};
    end else if (walk_link_request) begin
      link_addr = walk_link_addr;
    end else if (free_read_request) begin
      link_addr = free_read_addr;
    end else begin
      link_ce = 1'b0;
    end
  end

  sram_256x32 u_link (
    .clk       (clk_link),
    .test_mode (test_mode),
    .ce        (link_ce),
    .we        (link_we),
    .addr      (link_addr),
    .wdata     (link_wdata),
    .rdata     (link_rdata)
  );

  // queue table
  assign cmd_block = word_valid && word_queue == rd_cmd_queue;
  assign accept = rd_cmd_valid && rd_cmd_ready;
  assign cmd_bytes_wide = {3'd0, rd_cmd_bytes};
  assign word_queue_sum = queue_bytes[word_queue] + {10'd0, word_bytes};
  assign cmd_queue_left = queue_bytes[rd_cmd_queue] - cmd_bytes_wide;
  assign cmd_complete_left = complete_bytes[rd_cmd_queue] > cmd_bytes_wide ? complete_bytes[rd_cmd_queue] - cmd_bytes_wide : 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 32; q++) begin
        queue_bytes[q] <= 14'd0;
        complete_bytes[q] <= 14'd0;
        head_cell[q] <= 8'(q);
        head_pos[q] <= 6'd0;
        head_sof[q] <= 1'b1;
      end
    end else begin
      if (word_valid) begin
        queue_bytes[word_queue] <= word_queue_sum;
        if (word_eof) begin
          complete_bytes[word_queue] <= word_queue_sum;
        end
      end
      // the reader takes the old head with the command
      if (accept) begin
        queue_bytes[rd_cmd_queue] <= cmd_queue_left;
        complete_bytes[rd_cmd_queue] <= cmd_complete_left;
        head_cell[rd_cmd_queue] <= walk_next_cell;
        head_pos[rd_cmd_queue] <= walk_next_pos;
        head_sof[rd_cmd_queue] <= walk_next_sof;
      end
    end
  end

  // cells held per channel
  assign release_channel = finish_queue[4:3];

  // in_room counts a cell from the accept of the beat that opens it, which is the written count plus the
  // word in the write stage. The port is kept off the adders this way.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      accepted_cells[c] = channel_cells[c] + {8'd0, word_valid && word_new_cell && word_queue[4:3] == 2'(c)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_cells <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        channel_cells[c] <= channel_cells[c]
                            + {8'd0, word_valid && word_new_cell && word_queue[4:3] == 2'(c)}
                            - ((release_done && release_channel == 2'(c)) ? release_count : 9'd0);
      end
    end
  end

  // registered status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_eligible <= 32'd0;
      qm_empty <= 1'b1;
    end else begin
      for (int q = 0; q < 32; q++) begin
        q_eligible[q] <= queue_bytes[q] >= FULL_BYTES || complete_bytes[q] != 14'd0;
      end
      qm_empty <= !any_bytes && !ingress_busy && !reader_busy && alloc_count == 3'd4;
    end
  end

  // in_room runs on the always-open root, because a MAX_FRAME_CELLS or CELL_LIMIT write in idle
  // must reach the port while the rest of the unit is stopped
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      in_room <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        in_room[c] <= ({1'b0, accepted_cells[c]} + {1'b0, max_frame_cells}) <= {1'b0, cell_limit[c]};
      end
    end
  end

  always_comb begin
    any_bytes = 1'b0;
    for (int q = 0; q < 32; q++) begin
      any_bytes = any_bytes || queue_bytes[q] != 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    st_bytes <= {1'b0, queue_bytes[st_queue]};
    st_cbytes <= {1'b0, complete_bytes[st_queue]};
  end

endmodule
