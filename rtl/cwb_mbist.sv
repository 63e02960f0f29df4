module cwb_mbist (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 ctl_rst_n,

  input  logic                 start,
  input  logic                 switch_ready,
  input  logic                 ctl_enable,
  input  logic                 switching,

  output logic                 pending,
  output logic                 active,
  output logic                 hold,
  output logic                 select,

  output logic                 issue_ce,
  output logic                 issue_we,
  output logic [7:0]           issue_addr,
  output logic                 port_ce,
  output logic                 port_we,
  output logic [7:0]           port_addr,
  output logic                 port_even,
  output logic                 port_odd,

  input  logic [7:0][63:0]     bank_rdata,
  input  logic [31:0]          link_rdata,
  input  logic [1:0][127:0]    range_rdata,

  output logic                 busy,
  output logic                 done,
  output logic                 refused,
  output logic                 switched,
  output logic [10:0]          fail,
  output logic                 record_valid,
  output logic [7:0]           record_address,
  output logic [6:0]           record_bit,
  output logic [3:0]           record_macro,
  output logic [2:0]           record_element,
  output logic                 record_background
  ,
  output logic                 record_shared
);

  localparam int MACROS = 11;

  logic       request;
  logic       take;
  logic       flag_enable;
  logic [4:0] flag_clk;
  logic       decide;
  logic       start_ok;
  logic       run;
  logic       issuing;
  logic       draining;
  logic [1:0] step;
  logic       begin_issue;
  logic       finish_issue;
  logic       finish;

  // sequencer state, the operation that the issue stage holds
  logic [2:0] element;
  logic       background;
  logic [7:0] address;
  logic       write_phase;
  logic       down;
  logic       address_done;
  logic       element_done;
  logic       last_operation;
  logic       invert;
  logic       issue_even;
  logic       issue_odd;

  // context of each read on its way to the record
  logic [2:0] port_element;
  logic       port_background;
  logic       check_read;
  logic       check_invert;
  logic       check_even;
  logic       check_odd;
  logic [7:0] check_address;
  logic [2:0] check_element;
  logic       check_background;

  logic [MACROS-1:0]      compare_fail;
  logic [7:0][63:0]       bank_mismatch;
  logic [31:0]            link_mismatch;
  logic [1:0][127:0]      range_mismatch;
  logic [63:0]            bank_bits;
  logic [127:0]           range_bits;
  logic [5:0]             bank_bit;
  logic [4:0]             link_bit;
  logic [6:0]             range_bit;
  logic [3:0]             first_macro;
  logic [6:0]             first_bit;
  logic                   first_fail;
  logic [7:0]             bank_fail;
  logic [2:0]             link_range_fail;

  // request
  // The start pulse lasts one clk_ctl cycle, two clk_core edges, and this flop takes only its first
  // edge. It sees every edge and has no reset, so a pulse that a reset overlaps is not taken afterwards.
  // With the three resets released together, this controller leaves its reset at the second clk_core
  // edge, while start keeps its power-up value until the first clk_ctl edge and takes a value from
  // unreset control flops at that edge. A start is therefore taken only where it rose from 0 at the edge
  // before, with the control reset synchronizer released, so that neither power-up value becomes a
  // request. start_delayed has no reset, and test_mode keeps its unknown value out of capture.
  logic start_delayed;
  logic start_allowed;

  always_ff @(posedge clk) begin
    start_delayed <= start;
  end

  assign start_allowed = (!start_delayed && ctl_rst_n) || test_mode;

  always_ff @(posedge clk) begin
    request <= start && !request && start_allowed;
  end

  assign busy = pending || run;
  assign take = request && !busy;
  assign decide = pending && step == 2'd3;
  assign start_ok = switch_ready && !ctl_enable;
  assign begin_issue = run && !issuing && !draining && step == 2'd1;
  assign finish_issue = issuing && last_operation;
  assign finish = draining && step == 2'd3;

  // the core reset is held from the edge after the check, and released as a core reset input would be
  assign hold = (run || (decide && start_ok)) && !test_mode;
  assign active = busy;
  assign select = run;

  // flag clocks
  // Synthesis leaves the single-bit flags on the free root without a gate of their own, so they are
  // clocked through these gates, open for a request, while busy and in reset. Each drives at most nine
  // flops, as the register-level gates of the tree do.
  assign flag_enable = request || busy || !rst_n;

  for (genvar gate = 0; gate < 5; gate++) begin : g_flag_gate
    cwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (flag_enable),
      .test_enable (1'b0),
      .gclk        (flag_clk[gate])
    );
  end

  // run control
  // The flags are set and cleared by events rather than loaded, so that a request that is still
  // unknown just after power-up leaves them at their reset values in a four-state simulation.
  always_ff @(posedge flag_clk[0]) begin
    if (!rst_n) begin
      pending <= 1'b0;
      run <= 1'b0;
      issuing <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (take) begin
        pending <= 1'b1;
      end else if (decide) begin
        pending <= 1'b0;
      end
      if (decide && start_ok) begin
        run <= 1'b1;
      end else if (finish) begin
        run <= 1'b0;
      end
      if (begin_issue) begin
        issuing <= 1'b1;
      end else if (finish_issue) begin
        issuing <= 1'b0;
      end
      if (finish_issue) begin
        draining <= 1'b1;
      end else if (finish) begin
        draining <= 1'b0;
      end
    end
  end

  // cycles of the pending check, of the start and of the drain
  always_ff @(posedge flag_clk[0]) begin
    if (!rst_n || take || decide || finish_issue) begin
      step <= 2'd0;
    end else if (pending || (run && !issuing)) begin
      step <= step + 2'd1;
    end
  end

  // outcome
  always_ff @(posedge flag_clk[1]) begin
    if (!rst_n || take) begin
      done <= 1'b0;
      refused <= 1'b0;
      switched <= 1'b0;
    end else begin
      if (finish) begin
        done <= 1'b1;
      end
      if (decide && !start_ok) begin
        refused <= 1'b1;
      end
      if (switching) begin
        switched <= 1'b1;
      end
    end
  end

  // March C- sequencer
  // Elements 0 to 2 run up and 3 to 5 down. Elements 1 to 4 read and then write each address, with
  // write_phase marking the write.
  assign down = element >= 3'd3;
  assign address_done = element == 3'd0 || element == 3'd5 || write_phase;
  assign element_done = address_done && address == (down ? 8'd0 : 8'd255);
  assign last_operation = element_done && element == 3'd5 && background;

  always_comb begin
    case (element)
      3'd1, 3'd3: invert = write_phase;
      3'd2, 3'd4: invert = !write_phase;
      default: invert = 1'b0;
    endcase
  end

  assign issue_even = invert ^ (background && address[0]);
  assign issue_odd = invert ^ (background && !address[0]);
  assign issue_ce = issuing;
  assign issue_we = issuing && (element == 3'd0 || write_phase);
  assign issue_addr = address;

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      element <= 3'd0;
      address <= 8'd0;
    end else if (issuing) begin
      if (element_done) begin
        element <= element == 3'd5 ? 3'd0 : element + 3'd1;
      end
      // the address stays put where the order turns (2 to 3) and where the next background starts
      if (address_done && !(element_done && (element == 3'd2 || element == 3'd5))) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  always_ff @(posedge flag_clk[0]) begin
    if (!rst_n || take) begin
      write_phase <= 1'b0;
      background <= 1'b0;
    end else if (issuing) begin
      write_phase <= !address_done;
      if (element_done && element == 3'd5) begin
        background <= 1'b1;
      end
    end
  end

  // port stage, beside the range port registers of the capacity unit
  always_ff @(posedge flag_clk[1]) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= issue_ce;
      port_we <= issue_we;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      port_addr <= address;
      port_even <= issue_even;
      port_odd <= issue_odd;
      port_element <= element;
      port_background <= background;
    end
  end

  // read return, the cycle in which the macros drive the word
  always_ff @(posedge flag_clk[1]) begin
    if (!rst_n) begin
      check_read <= 1'b0;
    end else begin
      check_read <= port_ce && !port_we;
    end
  end

  always_ff @(posedge clk) begin
    if (port_ce && !port_we) begin
      check_address <= port_addr;
      check_element <= port_element;
      check_background <= port_background;
    end
  end

  // elements 2 and 4 read the complement
  assign check_invert = check_element == 3'd2 || check_element == 3'd4;
  assign check_even = check_invert ^ (check_background && check_address[0]);
  assign check_odd = check_invert ^ (check_background && !check_address[0]);

  // compare
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    cwb_mbist_compare #(
      .WIDTH (64)
    ) u_compare (
      .rdata    (bank_rdata[bank]),
      .even     (check_even),
      .odd      (check_odd),
      .mismatch (bank_mismatch[bank]),
      .fail     (compare_fail[bank])
    );
  end

  cwb_mbist_compare #(
    .WIDTH (32)
  ) u_compare_link (
    .rdata    (link_rdata),
    .even     (check_even),
    .odd      (check_odd),
    .mismatch (link_mismatch),
    .fail     (compare_fail[8])
  );

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_range
    cwb_mbist_compare #(
      .WIDTH (128)
    ) u_compare (
      .rdata    (range_rdata[table_index]),
      .even     (check_even),
      .odd      (check_odd),
      .mismatch (range_mismatch[table_index]),
      .fail     (compare_fail[9 + table_index])
    );
  end

  // lowest failing bit of each macro type
  // Macros of one type share one index, taken over the failing bits of all of them, which keeps the
  // record to three index trees.
  always_comb begin
    bank_bits = '0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_bits = bank_bits | bank_mismatch[bank];
    end
  end

  assign range_bits = range_mismatch[0] | range_mismatch[1];

  cwb_mbist_lowest #(
    .WIDTH (64)
  ) u_lowest_bank (
    .bits  (bank_bits),
    .index (bank_bit)
  );

  cwb_mbist_lowest #(
    .WIDTH (32)
  ) u_lowest_link (
    .bits  (link_mismatch),
    .index (link_bit)
  );

  cwb_mbist_lowest #(
    .WIDTH (128)
  ) u_lowest_range (
    .bits  (range_bits),
    .index (range_bit)
  );

  // results
  // where several macros fail on one operation, the lowest macro number is recorded
  always_comb begin
    first_macro = 4'd0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (compare_fail[macro]) begin
        first_macro = 4'(macro);
      end
    end
  end

  always_comb begin
    if (|compare_fail[7:0]) begin
      first_bit = {1'b0, bank_bit};
    end else if (compare_fail[8]) begin
      first_bit = {2'b00, link_bit};
    end else begin
      first_bit = range_bit;
    end
  end

  assign first_fail = check_read && !record_valid && |compare_fail;

  always_ff @(posedge flag_clk[2]) begin
    if (!rst_n || take) begin
      bank_fail <= '0;
    end else if (check_read) begin
      bank_fail <= bank_fail | compare_fail[7:0];
    end
  end

  always_ff @(posedge flag_clk[3]) begin
    if (!rst_n || take) begin
      link_range_fail <= '0;
      record_valid <= 1'b0;
    end else begin
      if (check_read) begin
        link_range_fail <= link_range_fail | compare_fail[10:8];
      end
      if (first_fail) begin
        record_valid <= 1'b1;
      end
    end
  end

  assign fail = {link_range_fail, bank_fail};

  // The record follows every read until the first failing one, which then holds it. Its enable is then
  // a flop rather than the end of the compare, and the register file shows it only once it is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_address <= 8'd0;
      record_element <= 3'd0;
    end else if (check_read && !record_valid) begin
      record_address <= check_address;
      record_element <= check_element;
    end
  end

  // the fields that come from the compare
  always_ff @(posedge flag_clk[3]) begin
    if (!rst_n) begin
      record_macro <= 4'd0;
    end else if (check_read && !record_valid) begin
      record_macro <= first_macro;
    end
  end

  always_ff @(posedge flag_clk[4]) begin
    if (!rst_n) begin
      record_bit <= 7'd0;
      record_background <= 1'b0;
    end else if (check_read && !record_valid) begin
      record_bit <= first_bit;
      record_background <= check_background;
    end
  end

  // shared bit of the record
  // In the cycle after the first failing read, bank_fail and link_range_fail hold exactly the fails of
  // that read, since every read before it passed and the flags were cleared at the request or reset.
  // The bit field may belong to another macro when two or more data banks failed on it, or when range
  // table 0 is recorded (record_macro 9, the only macro number with bits 3 and 0 set) and range table 1
  // failed on the same read. The link RAM is the only macro of its type.
  logic record_valid_late;
  logic shared_hold;
  logic shared_now;

  assign shared_now = $countones(bank_fail) >= 2
                   || (record_macro[3] && record_macro[0] && link_range_fail[2]);

  // record_valid_late follows record_valid one edge later, and shared_hold takes the flag at the edge
  // after the record is made and holds it until the next record
  always_ff @(posedge flag_clk[1]) begin
    record_valid_late <= record_valid;
    if (record_valid && !record_valid_late) begin
      shared_hold <= shared_now;
    end
  end

  // Neither flop has a reset, and in shift and capture both take unknown values, so the flag shows only
  // while record_valid and record_valid_late are 1 and test_mode is 0: after any reset or request it
  // reads 0 until the edge that loads shared_hold.
  assign record_shared = shared_hold && record_valid_late && record_valid && !test_mode;

endmodule
