module feed_rate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  cwb_tb bench ();

  longint unsigned cycle = 0;
  longint unsigned start_cycle = 0;
  longint unsigned previous_start = 0;
  int unsigned words = 0;
  bit previous_full = 1'b0;

  // Words are counted at the block's own clk_core, where cw_valid and cw_ready still hold the values of the
  // cycle that ends, because the bench changes cw_ready 1 ps after the edge.
  always @(posedge bench.dut.clk_core) begin
    cycle++;
    if (bench.cw_valid === 1'b1 && bench.cw_ready === 1'b1) begin
      if (bench.cw_start === 1'b1) begin
        start_cycle = cycle;
        words = 0;
      end
      words++;
      if (bench.cw_last === 1'b1) begin
        if (words == bench.FULL_WORDS) begin
          if (previous_full)
            $display("FEED full codeword channel %0d start %0d interval %0d", bench.cw_channel, start_cycle,
                     start_cycle - previous_start);
          else
            $display("FEED full codeword channel %0d start %0d", bench.cw_channel, start_cycle);
          previous_start = start_cycle;
        end
        previous_full = (words == bench.FULL_WORDS);
      end
    end
  end

endmodule
