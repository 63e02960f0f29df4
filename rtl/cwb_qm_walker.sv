module cwb_qm_walker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [10:0] start_bytes,
  input  logic [7:0]  head_cell,
  input  logic [5:0]  head_pos,
  input  logic        head_sof,
  output logic        done,
  output logic [10:0] left,
  output logic [7:0]  next_cell,
  output logic [5:0]  next_pos,
  output logic        next_sof,
  output logic        pointer_valid,
  output logic [10:0] pointer,

  output logic        link_read_request,
  output logic [7:0]  link_read_addr,
  input  logic        link_read_grant,
  input  logic [31:0] link_rdata,

  input  logic [7:0]  open_cell,
  input  logic        open_cell_valid
);

  // The queue reader spends up to 3 + n cycles on a cell of n words (the link entry, a cycle lost to an
  // ingress link write, the entry's wait and a cycle a word) while the encoder takes 2 bytes a cycle. The
  // limits below allow 5 + n, two cycles more. A
  // codeword starts with the gearbox's 16 bytes and the reader's full queue in hand: every word that ends
  // within the first 16 bytes and the next four. After that, a cell of fewer than 14 bytes leaves the encoder
  // short before the cell after it, unless a cell of 40 bytes or more just before it has built a lead. A cell
  // still being filled is read again when it closes, which only that lead covers.
  localparam logic [4:0] START_BYTES = 5'd16;
  localparam logic [2:0] START_WORDS = 3'd4;
  localparam logic [6:0] SHORT_BYTES = 7'd14;
  localparam logic [6:0] LEAD_BYTES = 7'd40;

  typedef enum logic [1:0] {IDLE, REQUEST, WAIT} state_t;

  state_t      state;
  logic [7:0]  walk_cell;
  logic [5:0]  pos;
  logic        cell_sof;
  logic        cell_open;
  logic        after_lead;
  logic [2:0]  late_words;

  logic [10:0] walked;
  logic        early;
  logic        in_hand;
  logic [3:0]  words;
  logic [4:0]  fitting;
  logic [3:0]  cell_late;
  logic [2:0]  late_words_next;
  logic        range_last;
  logic [6:0]  range_end;
  logic [5:0]  range_end_less;
  logic [5:0]  last;
  logic        use_range;
  logic [6:0]  end_pos;
  logic [6:0]  cell_bytes;
  logic        short_cell;
  logic        last_cell;
  logic        whole_cell;

  assign link_read_request = state == REQUEST;
  assign link_read_addr = walk_cell;

  // where the walk stopped, which is where the reader will stop, and the first frame start on the way
  assign next_cell = walk_cell;
  assign next_pos = pos;
  assign next_sof = cell_sof;

  // the packer holds start_bytes while it waits
  assign walked = start_bytes - left;
  assign early = walked[10:4] == 7'd0;

  // bytes of this cell that the codeword takes
  assign range_last = left <= 11'd64 && {1'b0, pos} + left[6:0] <= 7'd64;
  assign range_end = range_last ? {1'b0, pos} + left[6:0] : 7'd64;
  assign range_end_less = 6'(range_end - 7'd1);
  assign last = link_rdata[13:8];
  assign use_range = cell_open || range_end_less <= last;
  assign end_pos = use_range ? range_end : {1'b0, last} + 7'd1;
  assign cell_bytes = end_pos - {1'b0, pos};
  assign last_cell = use_range && range_last;
  assign whole_cell = !cell_open && end_pos == {1'b0, last} + 7'd1;

  assign short_cell = end_pos < SHORT_BYTES;

  // words of this cell that end past the first 16 bytes of the codeword, counted up to four; of a cell that
  // reaches past them, those that end within them are the whole words before byte 16
  assign words = end_pos[6:3] + {3'd0, end_pos[2:0] != 3'd0} - {1'b0, pos[5:3]};
  assign fitting = (START_BYTES - {1'b0, walked[3:0]} + {2'b00, pos[2:0]}) >> 3;
  assign cell_late = !early ? words
                   : ({3'b000, walked[3:0]} + cell_bytes <= 7'd16) ? 4'd0
                   : (words > fitting[3:0]) ? words - fitting[3:0] : 4'd1;
  assign late_words_next = ({1'b0, late_words} + cell_late >= {1'b0, START_WORDS}) ? START_WORDS
                         : late_words + cell_late[2:0];
  assign in_hand = late_words != START_WORDS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            walk_cell <= head_cell;
            pos <= head_pos;
            cell_sof <= head_sof;
            pointer_valid <= 1'b0;
            late_words <= 3'd0;
            left <= start_bytes;
            done <= start_bytes == 11'd0;
            state <= start_bytes == 11'd0 ? IDLE : REQUEST;
          end
        end
        REQUEST: begin
          if (link_read_grant) begin
            cell_open <= open_cell_valid && open_cell == walk_cell;
            state <= WAIT;
          end
        end
        WAIT: begin
          after_lead <= cell_bytes >= LEAD_BYTES;
          late_words <= late_words_next;
          // the codeword ends before an open cell that no lead covers, with its last cell, or with a short
          // cell that no lead covers
          if (!in_hand && cell_open && !after_lead) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            left <= left - {4'd0, cell_bytes};
            if (cell_sof && !pointer_valid) begin
              pointer_valid <= 1'b1;
              pointer <= walked;
            end
            if (whole_cell) begin
              walk_cell <= link_rdata[7:0];
              pos <= 6'd0;
              cell_sof <= link_rdata[15];
            end else begin
              pos <= end_pos[5:0];
              cell_sof <= 1'b0;
            end
            if (last_cell || (!in_hand && short_cell && !after_lead)) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= REQUEST;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
