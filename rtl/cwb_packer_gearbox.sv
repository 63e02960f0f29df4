module cwb_packer_gearbox (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic        desc_startable,
  input  logic [1:0]  desc_channel,
  input  logic [10:0] desc_dbytes,
  output logic        desc_done,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic [3:0]  rd_nbytes,
  input  logic        rd_end,
  input  logic        rd_settled,

  output logic        bch_in_valid,
  input  logic        bch_in_ready,
  output logic [15:0] bch_in_data,
  output logic        bch_in_start,
  output logic        bch_in_last,
  output logic        bch_in_odd,
  output logic [1:0]  bch_in_channel,

  output logic        busy
);

  // A codeword starts with all of its data in, or with the buffer full and every word that the reader can
  // fetch for now in its queue, which the walk before its commit counts on.

  logic [15:0][7:0] buffer;
  logic [15:0][7:0] buffer_next;
  logic [4:0]  count;
  logic        active;
  logic        data_done;
  logic        first;
  logic [10:0] out_left;
  logic        out_free;
  logic        have;
  logic        fire;
  logic [1:0]  step;
  logic [4:0]  base;
  logic        accept;
  logic        start;
  logic [7:0][7:0] beat;
  logic [15:0][7:0] shifted;

  assign beat = rd_data;
  assign out_free = !bch_in_valid || bch_in_ready;
  assign have = data_done || count >= 5'd2 || {6'd0, count} >= out_left;
  assign fire = active && out_free && have;
  assign step = !fire ? 2'd0 : (out_left == 11'd1 ? 2'd1 : 2'd2);
  assign base = count > {3'd0, step} ? count - {3'd0, step} : 5'd0;
  assign rd_ready = desc_valid && !data_done && {1'b0, base} + {2'b00, rd_nbytes} <= 6'd16;
  assign accept = rd_valid && rd_ready;
  assign start = !active && desc_valid && desc_startable
                 && (data_done || (rd_valid && rd_settled && {1'b0, count} + {2'b00, rd_nbytes} > 6'd16));

  // byte 0 is the next one out; bytes past the count stay zero, which is the padding
  assign shifted = buffer << {step, 3'd0};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:0] index;
      index = 5'(i) - base;
      if (5'(i) < base) begin
        buffer_next[15 - i] = shifted[15 - i];
      end else if (accept && {1'b0, index} < {2'd0, rd_nbytes}) begin
        buffer_next[15 - i] = beat[7 - index[2:0]];
      end else begin
        buffer_next[15 - i] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= '0;
      count <= 5'd0;
      active <= 1'b0;
      data_done <= 1'b0;
      first <= 1'b0;
      out_left <= 11'd0;
      bch_in_valid <= 1'b0;
    end else begin
      buffer <= buffer_next;
      count <= base + (accept ? {1'b0, rd_nbytes} : 5'd0);
      if (accept && rd_end) begin
        data_done <= 1'b1;
      end
      if (start) begin
        active <= 1'b1;
        first <= 1'b1;
        out_left <= desc_dbytes;
      end
      if (out_free) begin
        bch_in_valid <= fire;
      end
      if (fire) begin
        first <= 1'b0;
        out_left <= out_left - {9'd0, step};
        if (out_left <= 11'd2) begin
          active <= 1'b0;
          data_done <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      bch_in_data <= {buffer[15], buffer[14]};
      bch_in_start <= first;
      bch_in_last <= out_left <= 11'd2;
      bch_in_odd <= out_left == 11'd1;
      bch_in_channel <= desc_channel;
    end
  end

  // the walk before each commit keeps the queue ahead of the encoder for the whole codeword
  always_ff @(posedge clk) begin
    if (rst_n && active && out_free) begin
      assert (have) else $error("packer stall inside a codeword");
    end
  end

  assign desc_done = fire && out_left <= 11'd2;
  assign busy = active || bch_in_valid || count != 5'd0;

endmodule
