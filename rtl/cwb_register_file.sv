module cwb_register_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [13:2]      access_addr,
  input  logic [31:0]      access_wdata,
  input  logic [3:0]       access_wstrb,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic             access_err,

  output logic             ctl_enable,
  output logic [8:0]       ctl_max_frame_cells,
  output logic [3:0][7:0]  ctl_credit_init,
  output logic [3:0]       ctl_credit_load_toggle,
  output logic [3:0][8:0]  ctl_cell_limit,

  input  logic             status_idle,
  input  logic             status_switch_ready,
  input  logic             status_clock_select,
  input  logic             status_switching,
  input  logic             status_core_reset,
  input  logic [3:0][7:0]  status_credit,
  input  logic [3:0][12:0] status_position,
  input  logic [3:0][31:0] status_codewords,

  output logic             mbist_start,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_refused,
  input  logic             mbist_switched,
  input  logic [10:0]      mbist_fail,
  input  logic             mbist_record_valid,
  input  logic [7:0]       mbist_record_address,
  input  logic [6:0]       mbist_record_bit,
  input  logic [3:0]       mbist_record_macro,
  input  logic [2:0]       mbist_record_element,
  input  logic             mbist_record_background,
  input  logic             mbist_record_shared,

  output logic             rng_req_toggle,
  output logic             rng_req_write,
  output logic [10:0]      rng_req_addr,
  output logic [31:0]      rng_req_wdata,
  output logic [3:0]       rng_req_wstrb,
  input  logic             rng_ack_toggle,
  input  logic [31:0]      rng_ack_rdata,
  input  logic             rng_ack_err,
  output logic             range_pending
);

  localparam logic [31:0] ID_VALUE = 32'h43574231;
  localparam logic [3:0] REVISION = 4'd3;

  logic        range_access;
  logic        register_space;
  logic [4:0]  word;
  logic [1:0]  channel;
  logic        register_write;
  logic [31:0] register_value;
  logic [31:0] write_value;

  assign range_access = access_addr[13];
  assign register_space = access_addr[12:7] == '0 && !access_addr[13];
  assign word = access_addr[6:2];
  assign channel = access_addr[3:2];
  assign register_write = access_valid && access_write && register_space;

  // request fields are the captured address and data, held until the next access
  assign rng_req_write = access_write;
  assign rng_req_addr = access_addr[12:2];
  assign rng_req_wdata = access_wdata;
  assign rng_req_wstrb = access_wstrb;

  // bytes with their strobe low keep the register's value
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_value[8*b +: 8] = access_wstrb[b] ? access_wdata[8*b +: 8] : register_value[8*b +: 8];
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable <= 1'b0;
      ctl_max_frame_cells <= 9'd32;
      ctl_credit_init <= {4{8'd4}};
      ctl_credit_load_toggle <= '0;
      ctl_cell_limit <= {4{9'd56}};
    end else if (register_write) begin
      case (word)
        5'd2: ctl_enable <= write_value[0];
        5'd3: ctl_max_frame_cells <= write_value[8:0];
        // a write without byte 0 leaves CREDIT_INIT as it is and loads no counter
        5'd4, 5'd5, 5'd6, 5'd7: begin
          if (access_wstrb[0]) begin
            ctl_credit_init[channel] <= access_wdata[7:0];
            ctl_credit_load_toggle[channel] <= !ctl_credit_load_toggle[channel];
          end
        end
        5'd12, 5'd13, 5'd14, 5'd15: ctl_cell_limit[channel] <= write_value[8:0];
        default: begin
        end
      endcase
    end
  end

  // read data
  always_comb begin
    register_value = '0;
    case (word)
      5'd0: register_value = ID_VALUE;
      5'd1: register_value = {27'd0, status_core_reset, status_switching, status_clock_select,
                              status_switch_ready, status_idle};
      5'd2: register_value = {31'd0, ctl_enable};
      5'd3: register_value = {23'd0, ctl_max_frame_cells};
      5'd4, 5'd5, 5'd6, 5'd7: register_value = {24'd0, ctl_credit_init[channel]};
      5'd8, 5'd9, 5'd10, 5'd11: register_value = {24'd0, status_credit[channel]};
      5'd12, 5'd13, 5'd14, 5'd15: register_value = {23'd0, ctl_cell_limit[channel]};
      5'd16, 5'd17, 5'd18, 5'd19: register_value = {19'd0, status_position[channel]};
      5'd20, 5'd21, 5'd22, 5'd23: register_value = status_codewords[channel];
      5'd25: register_value = {5'd0, mbist_fail, 11'd0, mbist_switched, mbist_refused, |mbist_fail, mbist_done,
                               mbist_busy};
      5'd26: begin
        if (mbist_record_valid) begin
          register_value = {1'b1, 6'd0, mbist_record_background, 1'b0, mbist_record_element, mbist_record_macro,
                            1'b0, mbist_record_bit, mbist_record_address};
          register_value[25] = mbist_record_shared;
        end
      end
      5'd27: register_value = {28'd0, REVISION};
      default: register_value = '0;
    endcase
    if (!register_space) begin
      register_value = '0;
    end
  end

  // the self-test start is a pulse of one clk_ctl cycle rather than a toggle, so that a control reset
  // can clear a request but never raise one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= register_write && word == 5'd24 && access_wstrb[0] && access_wdata[0];
    end
  end

  // range request toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rng_req_toggle <= 1'b0;
      range_pending <= 1'b0;
    end else if (access_valid && range_access) begin
      rng_req_toggle <= !rng_req_toggle;
      range_pending <= 1'b1;
    end else if (range_pending && rng_ack_toggle == rng_req_toggle) begin
      range_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_err <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= (access_valid && !range_access)
                  || (range_pending && rng_ack_toggle == rng_req_toggle);
      if (access_valid && !range_access) begin
        access_rdata <= register_value;
        access_err <= 1'b0;
      end else if (range_pending) begin
        access_rdata <= rng_ack_rdata;
        access_err <= rng_ack_err;
      end
    end
  end

endmodule
