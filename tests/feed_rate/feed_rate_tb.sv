module feed_rate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  cwb_tb bench ();

  longint unsigned cycle = 0;
  longint unsigned start_cycle = 0;
  int unsigned words = 0;
  string words_path;
  int words_file = 0;
  bit room_flagged = 1'b0;

  initial begin
    if ($value$plusargs("words=%s", words_path)) begin
      words_file = $fopen(words_path, "w");
      if (words_file == 0) $fatal(1, "cannot write %s", words_path);
    end
  end

  // Words are counted at the block's own clk_core, where cw_valid and cw_ready still hold the values of the
  // cycle that ends, because the bench changes cw_ready 1 ps after the edge. The same holds for the ingress
  // and the records.
  always @(posedge bench.dut.clk_core) begin
    cycle++;

    // a first beat offered with in_room of its channel at 0, reported once a frame
    if (bench.checks_on && bench.in_valid === 1'b1 && bench.in_sof === 1'b1 &&
        bench.in_room[bench.in_channel] !== 1'b1 && !room_flagged) begin
      $display("FEED frame start channel %0d cycle %0d in_room %b", bench.in_channel, cycle, bench.in_room);
      room_flagged = 1'b1;
    end
    if (bench.in_valid === 1'b1 && bench.in_ready === 1'b1) room_flagged = 1'b0;

    if (bench.ncp_valid === 1'b1 && bench.ncp_ready === 1'b1 && words_file != 0)
      $fdisplay(words_file, "R %0d %h", bench.ncp_channel, bench.ncp_data);

    if (bench.cw_valid === 1'b1 && bench.cw_ready === 1'b1) begin
      if (bench.cw_start === 1'b1) begin
        start_cycle = cycle;
        words = 0;
      end
      words++;
      if (words_file != 0)
        $fdisplay(words_file, "W %0d %b%b%b %h", bench.cw_channel, bench.cw_start, bench.cw_last, bench.cw_odd,
                  bench.cw_data);
      if (bench.cw_last === 1'b1)
        $display("FEED codeword channel %0d start %0d words %0d", bench.cw_channel, start_cycle, words);
    end
  end

  final begin
    if (words_file != 0) $fclose(words_file);
  end

endmodule
