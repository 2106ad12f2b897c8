// Pipelined FP32 reciprocal of the lanes' diagonals, correctly rounded to nearest even.
module ilu_dispatch_recip
  import ilu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // REQUESTS, INDEXED BY LANE
  input  logic [3:0]   diag_valid,
  input  logic [39:0]  diag_row,
  input  logic [127:0] diag_value,

  // RESULTS
  output logic [3:0]   recip_valid,
  output logic [31:0]  recip_value,
  output logic         recip_bad,
  output logic         error_valid,        // pulse: a bad diagonal
  output logic [9:0]   error_row
);

  localparam int STAGES = 6;
  localparam int TAG_W = 24;

  // REQUEST REGISTERS
  logic [3:0]  waiting_q;
  logic [9:0]  request_row_q [4];
  logic [31:0] request_value_q [4];
  logic [1:0]  last_lane_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (diag_valid[l]) begin
        request_row_q[l] <= diag_row[10*l +: 10];
        request_value_q[l] <= diag_value[32*l +: 32];
      end
    end
  end

  // LANE SELECT
  logic [1:0] lane;
  logic       start;

  always_comb begin
    lane = last_lane_q;
    start = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (waiting_q[last_lane_q + 2'(step)]) begin
        lane = last_lane_q + 2'(step);
        start = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_q <= '0;
      last_lane_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (diag_valid[l]) begin
          waiting_q[l] <= 1'b1;
        end else if (start && lane == 2'(l)) begin
          waiting_q[l] <= 1'b0;
        end
      end
      if (start) begin
        last_lane_q <= lane;
      end
    end
  end

  // UNPACK AND CLASSIFY
  logic [31:0] value;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        bad;
  logic        power_of_two;
  logic [8:0]  result_exponent;
  logic        flush;

  assign value = request_value_q[lane];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign bad = exponent == 8'h00 || exponent == 8'hff;
  assign power_of_two = fraction == '0;

  // 1/x has exponent 253 - e, one more when x is a power of two.
  assign result_exponent = (power_of_two ? 9'd254 : 9'd253) - {1'b0, exponent};
  assign flush = result_exponent[8] || result_exponent == '0;

  // SEGMENT TABLE
  // Each of the 64 segments of the mantissa holds a linear estimate a - b d of 1/m,
  // with a in units of 2^-20 and b in units of 2^-12, centred on the relative error.
  logic [31:0] segment;

  always_comb begin
    case (fraction[22:17])
      6'd0: segment = {20'hfffde, 12'hfc1};
      6'd1: segment = {20'hfc0dc, 12'hf47};
      6'd2: segment = {20'hf83c2, 12'hed2};
      6'd3: segment = {20'hf487b, 12'he62};
      6'd4: segment = {20'hf0ef3, 12'hdf8};
      6'd5: segment = {20'hed716, 12'hd92};
      6'd6: segment = {20'hea0d1, 12'hd30};
      6'd7: segment = {20'he6c12, 12'hcd2};
      6'd8: segment = {20'he38cc, 12'hc78};
      6'd9: segment = {20'he06ed, 12'hc22};
      6'd10: segment = {20'hdd666, 12'hbcf};
      6'd11: segment = {20'hda72b, 12'hb7f};
      6'd12: segment = {20'hd792f, 12'hb33};
      6'd13: segment = {20'hd4c63, 12'hae9};
      6'd14: segment = {20'hd20c0, 12'haa3};
      6'd15: segment = {20'hcf636, 12'ha5f};
      6'd16: segment = {20'hcccbb, 12'ha1d};
      6'd17: segment = {20'hca447, 12'h9de};
      6'd18: segment = {20'hc7cd0, 12'h9a1};
      6'd19: segment = {20'hc564c, 12'h966};
      6'd20: segment = {20'hc30b4, 12'h92e};
      6'd21: segment = {20'hc0bfd, 12'h8f7};
      6'd22: segment = {20'hbe821, 12'h8c2};
      6'd23: segment = {20'hbc518, 12'h88f};
      6'd24: segment = {20'hba2db, 12'h85e};
      6'd25: segment = {20'hb8164, 12'h82f};
      6'd26: segment = {20'hb60aa, 12'h801};
      6'd27: segment = {20'hb40a8, 12'h7d4};
      6'd28: segment = {20'hb2158, 12'h7a9};
      6'd29: segment = {20'hb02b5, 12'h77f};
      6'd30: segment = {20'hae4b9, 12'h757};
      6'd31: segment = {20'hac75f, 12'h730};
      6'd32: segment = {20'haaaa1, 12'h70a};
      6'd33: segment = {20'ha8e7a, 12'h6e5};
      6'd34: segment = {20'ha72e6, 12'h6c1};
      6'd35: segment = {20'ha57e2, 12'h69f};
      6'd36: segment = {20'ha3d67, 12'h67d};
      6'd37: segment = {20'ha2374, 12'h65d};
      6'd38: segment = {20'ha0a01, 12'h63d};
      6'd39: segment = {20'h9f10d, 12'h61e};
      6'd40: segment = {20'h9d895, 12'h600};
      6'd41: segment = {20'h9c093, 12'h5e3};
      6'd42: segment = {20'h9a906, 12'h5c7};
      6'd43: segment = {20'h991ea, 12'h5ac};
      6'd44: segment = {20'h97b3b, 12'h591};
      6'd45: segment = {20'h964f6, 12'h577};
      6'd46: segment = {20'h94f19, 12'h55e};
      6'd47: segment = {20'h939a2, 12'h546};
      6'd48: segment = {20'h9248c, 12'h52e};
      6'd49: segment = {20'h90fd5, 12'h516};
      6'd50: segment = {20'h8fb7c, 12'h500};
      6'd51: segment = {20'h8e77e, 12'h4ea};
      6'd52: segment = {20'h8d3d6, 12'h4d4};
      6'd53: segment = {20'h8c086, 12'h4bf};
      6'd54: segment = {20'h8ad8a, 12'h4ab};
      6'd55: segment = {20'h89ade, 12'h497};
      6'd56: segment = {20'h88882, 12'h483};
      6'd57: segment = {20'h87676, 12'h471};
      6'd58: segment = {20'h864b3, 12'h45e};
      6'd59: segment = {20'h8533b, 12'h44c};
      6'd60: segment = {20'h8420b, 12'h43a};
      6'd61: segment = {20'h83122, 12'h429};
      6'd62: segment = {20'h8207c, 12'h418};
      6'd63: segment = {20'h8101b, 12'h408};
      default: segment = '0;
    endcase
  end

  // PIPELINE
  // The tag carries lane, row, sign, bad, flush, power of two and the result exponent.
  logic [STAGES:1]    valid_q;
  logic [TAG_W-1:0]   tag_q [1:STAGES];
  logic [22:0]        fraction_q [1:5];
  logic [19:0]        slope_base_q;
  logic [11:0]        slope_q;
  logic [19:0]        estimate_q [2:4];
  logic [17:0]        product_low_q;
  logic [15:0]        correction_q;
  logic [23:0]        truncated_q [5:6];
  logic               round_up_q;

  logic [TAG_W-1:0]   tag;
  assign tag = {lane, request_row_q[lane], value[31], bad, flush, power_of_two, result_exponent[7:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], start};
    end
  end

  // Stage 1: table
  // Stage 2: y0 = a - b d
  // Stage 3: low bits of m y0, whose complement is e = 1 - m y0 in units of 2^-43
  // Stage 4: y0 e, with y0 cut to 14 bits and e to 18
  // Stage 5: 2/m = 2 (y0 + y0 e), truncated to 24 bits t
  // Stage 6: sign of m (t + 1/2) - 2 from the low 26 bits of the product, never zero
  // Full products are declared and only the bits named below are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] slope_full;
  logic [43:0] product_full;
  logic [32:0] correction_full;
  logic [27:0] reciprocal_5;
  logic [48:0] check_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] mantissa_3;
  logic [23:0] mantissa_6;
  logic [17:0] error_5;

  assign slope_full = slope_q * fraction_q[1][16:5];
  assign mantissa_3 = {1'b1, fraction_q[2]};
  assign product_full = mantissa_3 * estimate_q[2];
  assign mantissa_6 = {1'b1, fraction_q[5]};
  assign error_5 = ~product_low_q;
  assign correction_full = 33'($signed({1'b0, estimate_q[3][19:6]}) * $signed(error_5));
  assign reciprocal_5 = {estimate_q[4], 8'h00} + {{12{correction_q[15]}}, correction_q};
  assign check_full = mantissa_6 * {truncated_q[5], 1'b1};

  always_ff @(posedge clk) begin
    tag_q[1] <= tag;
    fraction_q[1] <= fraction;
    {slope_base_q, slope_q} <= segment;
    for (int s = 2; s <= STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
    end
    for (int s = 2; s <= 5; s++) begin
      fraction_q[s] <= fraction_q[s-1];
    end

    estimate_q[2] <= slope_base_q - {6'h00, slope_full[23:10]};

    product_low_q <= product_full[30:13];
    estimate_q[3] <= estimate_q[2];

    correction_q <= correction_full[31:16];
    estimate_q[4] <= estimate_q[3];

    truncated_q[5] <= reciprocal_5[27:4];

    round_up_q <= check_full[25];
    truncated_q[6] <= truncated_q[5];
  end

  // RESULT
  logic [1:0]  out_lane;
  logic [9:0]  out_row;
  logic        out_sign;
  logic        out_bad;
  logic        out_flush;
  logic        out_power_of_two;
  logic [7:0]  out_exponent;
  logic [22:0] quotient;

  assign {out_lane, out_row, out_sign, out_bad, out_flush, out_power_of_two, out_exponent} = tag_q[STAGES];
  assign quotient = truncated_q[6][22:0] + 23'(round_up_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recip_valid <= '0;
      error_valid <= 1'b0;
    end else begin
      recip_valid <= valid_q[STAGES] ? 4'(1 << out_lane) : 4'h0;
      error_valid <= valid_q[STAGES] && out_bad;
    end
  end

  always_ff @(posedge clk) begin
    error_row <= out_row;
    recip_bad <= out_bad;
    if (out_bad) begin
      recip_value <= QNAN;
    end else if (out_flush) begin
      recip_value <= {out_sign, 31'h0};
    end else begin
      recip_value <= {out_sign, out_exponent, out_power_of_two ? 23'h0 : quotient};
    end
  end

endmodule
