module cwb_qm_reader (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [4:0]       cmd_queue,
  input  logic [10:0]      cmd_bytes,
  input  logic             cmd_block,
  input  logic [7:0]       head_cell,
  input  logic [5:0]       head_pos,

  output logic [4:0]       finish_queue,

  output logic             link_read_request,
  output logic [7:0]       link_read_addr,
  input  logic             link_read_grant,
  input  logic [31:0]      link_rdata,

  input  logic [7:0]       open_cell,
  input  logic             open_cell_valid,

  output logic             release_valid,
  input  logic             release_done,
  output logic [7:0]       release_first,
  output logic [7:0]       release_last,
  output logic [8:0]       release_count,

  output logic             plan_valid,
  output logic [2:0]       plan_bank,
  output logic             bank_read,
  output logic [2:0]       bank_select,
  output logic [7:0]       bank_addr,
  input  logic [7:0][63:0] bank_rdata,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [63:0]      rd_data,
  output logic [3:0]       rd_nbytes,
  output logic             rd_end,
  output logic             rd_settled,

  output logic             busy
);

  typedef enum logic [2:0] {IDLE, ENTRY, WAIT, WORDS, RELEASE, FINISH} state_t;

  localparam int DEPTH = 4;

  // Cells read are handed back to the free list every 16 cells, so that the ingress can refill the queue while
  // the rest of the codeword is read and the next decision of the queue sees it.
  localparam logic [8:0] RELEASE_CELLS = 9'd16;

  state_t      state;
  logic [4:0]  queue;
  logic [10:0] remaining;
  logic [7:0]  read_cell;
  logic [5:0]  pos;

  logic        finish_valid;
  logic        cell_open;
  logic [7:0]  entry_next;
  logic [5:0]  entry_last;

  logic [7:0]  chain_first;
  logic [7:0]  chain_last;
  logic [8:0]  chain_count;

  logic [2:0]  outstanding;
  logic        still_open;
  logic        refresh;
  logic        issue;
  logic [2:0]  word;
  logic [2:0]  offset;
  logic [3:0]  word_bytes;
  logic [3:0]  avail;
  logic [3:0]  take;
  logic [6:0]  pos_next;
  logic [10:0] remaining_next;
  logic        cell_done;

  logic        issue_valid;
  logic [2:0]  issue_bank;
  logic [7:0]  issue_cell;
  logic [2:0]  issue_shift;
  logic [3:0]  issue_bytes;
  logic        issue_end;
  logic        hold_valid;
  logic [2:0]  hold_bank;
  logic [7:0]  hold_cell;
  logic [2:0]  hold_shift;
  logic [3:0]  hold_bytes;
  logic        hold_end;
  logic        fetch_valid;
  logic [2:0]  fetch_bank;
  logic [7:0]  fetch_cell;
  logic [2:0]  fetch_shift;
  logic [3:0]  fetch_bytes;
  logic        fetch_end;
  logic        data_valid;
  logic [2:0]  data_bank;
  logic [2:0]  data_shift;
  logic [3:0]  data_bytes;
  logic        data_end;
  logic [63:0] data_word;

  logic [63:0] fifo_data [DEPTH];
  logic [3:0]  fifo_bytes [DEPTH];
  logic        fifo_end [DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic        pop;

  // command and write-back
  assign cmd_ready = state == IDLE && !cmd_block;
  assign finish_valid = state == FINISH && (chain_count == 9'd0 || release_done);
  assign release_valid = (state == RELEASE || state == FINISH) && chain_count != 9'd0;
  assign release_first = chain_first;
  assign release_last = chain_last;
  assign release_count = chain_count;
  assign finish_queue = queue;

  assign link_read_request = state == ENTRY;
  assign link_read_addr = read_cell;

  // one word a step
  assign still_open = open_cell_valid && open_cell == read_cell;
  assign refresh = state == WORDS && cell_open && !still_open;
  assign issue = state == WORDS && !refresh && outstanding < 3'(DEPTH);
  assign word = pos[5:3];
  assign offset = pos[2:0];
  assign word_bytes = (!cell_open && word == entry_last[5:3]) ? {1'b0, entry_last[2:0]} + 4'd1 : 4'd8;
  assign avail = word_bytes - {1'b0, offset};
  assign take = (remaining < {7'd0, avail}) ? remaining[3:0] : avail;
  assign pos_next = {1'b0, pos} + {3'd0, take};
  assign remaining_next = remaining - {7'd0, take};
  assign cell_done = !cell_open && pos_next == {1'b0, entry_last} + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      chain_count <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_valid && cmd_ready) begin
            queue <= cmd_queue;
            remaining <= cmd_bytes;
            read_cell <= head_cell;
            pos <= head_pos;
            chain_count <= 9'd0;
            state <= ENTRY;
          end
        end
        ENTRY: begin
          if (link_read_grant) begin
            cell_open <= still_open;
            state <= WAIT;
          end
        end
        WAIT: begin
          entry_next <= link_rdata[7:0];
          entry_last <= link_rdata[13:8];
          state <= WORDS;
        end
        WORDS: begin
          if (refresh) begin
            state <= ENTRY;
          end else if (issue) begin
            remaining <= remaining_next;
            if (cell_done) begin
              if (chain_count == 9'd0) begin
                chain_first <= read_cell;
              end
              chain_last <= read_cell;
              chain_count <= chain_count + 9'd1;
              read_cell <= entry_next;
              pos <= 6'd0;
              if (remaining_next == 11'd0) begin
                state <= FINISH;
              end else begin
                state <= chain_count == RELEASE_CELLS - 9'd1 ? RELEASE : ENTRY;
              end
            end else begin
              pos <= pos_next[5:0];
              if (remaining_next == 11'd0) begin
                state <= FINISH;
              end
            end
          end
        end
        RELEASE: begin
          if (release_done) begin
            chain_count <= 9'd0;
            state <= ENTRY;
          end
        end
        FINISH: begin
          if (finish_valid) begin
            chain_count <= 9'd0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bank read pipeline, announced to the ingress two cycles ahead of the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      hold_valid <= 1'b0;
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      hold_valid <= issue_valid;
      fetch_valid <= hold_valid;
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= word;
    issue_cell <= read_cell;
    issue_shift <= offset;
    issue_bytes <= take;
    issue_end <= remaining_next == 11'd0;
    hold_bank <= issue_bank;
    hold_cell <= issue_cell;
    hold_shift <= issue_shift;
    hold_bytes <= issue_bytes;
    hold_end <= issue_end;
    fetch_bank <= hold_bank;
    fetch_cell <= hold_cell;
    fetch_shift <= hold_shift;
    fetch_bytes <= hold_bytes;
    fetch_end <= hold_end;
    data_bank <= fetch_bank;
    data_shift <= fetch_shift;
    data_bytes <= fetch_bytes;
    data_end <= fetch_end;
  end

  assign plan_valid = issue_valid;
  assign plan_bank = issue_bank;
  assign bank_read = fetch_valid;
  assign bank_select = fetch_bank;
  assign bank_addr = fetch_cell;

  assign data_word = bank_rdata[data_bank] << {data_shift, 3'd0};

  // output queue, sized with the words still in the pipeline
  assign pop = rd_valid && rd_ready;
  assign rd_valid = fifo_count != 3'd0;
  assign rd_data = fifo_data[fifo_read];
  assign rd_nbytes = fifo_bytes[fifo_read];
  assign rd_end = fifo_end[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (data_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, data_valid} - {2'd0, pop};
      outstanding <= outstanding + {2'd0, issue} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      fifo_data[fifo_write] <= data_word;
      fifo_bytes[fifo_write] <= data_bytes;
      fifo_end[fifo_write] <= data_end;
    end
  end

  // every word that the reader can fetch for now is in its queue
  assign rd_settled = outstanding == fifo_count && (fifo_count == 3'(DEPTH) || state == IDLE || state == FINISH);

  assign busy = state != IDLE || outstanding != 3'd0;

endmodule
