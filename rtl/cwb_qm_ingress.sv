module cwb_qm_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        switching,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_channel,
  input  logic [2:0]  in_profile,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [2:0]  in_bytes,

  input  logic        plan_valid,
  input  logic [2:0]  plan_bank,

  input  logic [2:0]  alloc_count,
  input  logic [7:0]  alloc_cell,
  output logic        alloc_take,

  output logic        bank_write,
  output logic [2:0]  bank_select,
  output logic [7:0]  bank_addr,
  output logic [63:0] bank_wdata,

  output logic        link_write,
  output logic [7:0]  link_addr,
  output logic [31:0] link_wdata,

  output logic [7:0]  open_cell,
  output logic        open_cell_valid,

  output logic        word_valid,
  output logic [4:0]  word_queue,
  output logic [3:0]  word_bytes,
  output logic        word_eof,
  output logic        word_new_cell,

  output logic        busy
);

  logic        ready_q;
  logic        accept;
  logic [2:0]  word_pointer;
  logic [2:0]  word_pointer_next;
  logic        completes;
  logic        ready_next;

  logic        write_valid;
  logic [63:0] write_data;
  logic [2:0]  write_word;
  logic [4:0]  write_queue;
  logic        write_sof;
  logic        write_eof;
  logic [3:0]  write_bytes;
  logic        write_complete;
  logic [7:0]  write_next;
  logic [7:0]  write_tail;

  logic [7:0]  tail [32];
  logic [7:0]  current_cell;
  logic        current_fill;
  logic        current_first;
  logic [7:0]  write_cell;
  logic        write_first;
  logic        receiving;
  logic [4:0]  receiving_queue;

  // accept leaves out the port reset to keep it off the datapath, since the core reset that follows
  // clears whatever that edge took in
  assign in_ready = ready_q && port_rst_n && !switching;
  assign accept = in_valid && ready_q && !switching;
  assign completes = in_eof || word_pointer == 3'd7;
  assign word_pointer_next = !accept ? word_pointer : (completes ? 3'd0 : word_pointer + 3'd1);
  assign alloc_take = accept && completes;

  // in_ready is planned a cycle ahead. It drops when the reader takes the word's bank in the write cycle,
  // after a word that completes a cell (its link entry is written next), and when no free cell is
  // prefetched.
  assign ready_next = !(plan_valid && plan_bank == word_pointer_next)
                      && !alloc_take
                      && alloc_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      word_pointer <= 3'd0;
      write_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      word_pointer <= word_pointer_next;
      write_valid <= accept;
    end
  end

  // frames arrive whole and one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (accept) begin
      receiving <= !in_eof;
      receiving_queue <= {in_channel, in_profile};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> (in_sof == !receiving) && (in_sof || {in_channel, in_profile} == receiving_queue));

  // captured every cycle and qualified by write_valid, to keep in_valid off the enables
  always_ff @(posedge clk) begin
    write_data <= in_data;
    write_word <= word_pointer;
    write_queue <= {in_channel, in_profile};
    write_sof <= in_sof;
    write_eof <= in_eof;
    write_bytes <= in_eof ? {1'b0, in_bytes} + 4'd1 : 4'd8;
    write_complete <= completes;
    write_next <= alloc_cell;
    write_tail <= tail[{in_channel, in_profile}];
  end

  // write stage; the tail is read at the port, which is safe because no word follows a frame end directly
  assign write_cell = write_sof ? write_tail : current_cell;
  assign write_first = write_sof || current_first;

  assign bank_write = write_valid;
  assign bank_select = write_word;
  assign bank_addr = write_cell;
  assign bank_wdata = write_data;

  assign word_valid = write_valid;
  assign word_queue = write_queue;
  assign word_bytes = write_bytes;
  assign word_eof = write_eof;
  assign word_new_cell = write_word == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 32; q++) begin
        tail[q] <= 8'(q);
      end
      current_cell <= 8'd0;
      current_fill <= 1'b0;
      current_first <= 1'b0;
    end else if (write_valid) begin
      current_cell <= write_complete ? write_next : write_cell;
      current_fill <= !write_complete;
      current_first <= write_first && !write_complete;
      if (write_complete && write_eof) begin
        tail[write_queue] <= write_next;
      end
    end
  end

  assign open_cell = current_cell;
  assign open_cell_valid = current_fill;

  // link entry: next, count - 1, sof, eof
  assign link_write = write_valid && write_complete;
  assign link_addr = write_cell;
  assign link_wdata = {16'd0, write_eof, write_first, write_word, write_bytes[2:0] - 3'd1, write_next};

  assign busy = write_valid;

endmodule
