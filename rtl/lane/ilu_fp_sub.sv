// Three-stage FP32 subtractor a - b, round to nearest even, subnormals read and written as zero.
module ilu_fp_sub (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] difference       // three cycles after a and b
);

  // STAGE 1: CLASSIFY, SWAP, ALIGN
  logic [30:0] a_mag;
  logic [30:0] b_mag;
  logic        a_sign;
  logic        b_sign;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  // Subnormal operands become zeros of the same sign.
  assign a_mag = a[30:23] == 8'd0 ? 31'd0 : a[30:0];
  assign b_mag = b[30:23] == 8'd0 ? 31'd0 : b[30:0];
  assign a_sign = a[31];
  assign b_sign = !b[31];
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;

  logic        a_larger;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  shift;
  logic [23:0] small_mant;
  logic [49:0] small_wide;
  logic [26:0] small_aligned;          // 24 bits, guard, round, sticky

  assign a_larger = a_mag >= b_mag;
  assign larger = a_larger ? a_mag : b_mag;
  assign smaller = a_larger ? b_mag : a_mag;
  assign shift = larger[30:23] - smaller[30:23];
  assign small_mant = {smaller[30:23] != 8'd0, smaller[22:0]};
  assign small_wide = {small_mant, 26'd0} >> (shift > 8'd31 ? 8'd31 : shift);
  assign small_aligned = {small_wide[49:24], |small_wide[23:0]};

  logic [7:0]  s1_exponent;
  logic [23:0] s1_big_mant;
  logic [26:0] s1_small;
  logic        s1_subtract;
  logic        s1_sign;
  logic        s1_zero_sign;           // sign of an exact zero from two zeros
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_exponent <= larger[30:23];
    s1_big_mant <= {larger[30:23] != 8'd0, larger[22:0]};
    s1_small <= small_aligned;
    s1_subtract <= a_sign ^ b_sign;
    s1_sign <= a_larger ? a_sign : b_sign;
    s1_zero_sign <= a_sign && b_sign;
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a_sign ^ b_sign));
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a_sign : b_sign;
  end

  // STAGE 2: ADD AND COUNT LEADING ZEROS
  logic [27:0] sum;
  logic [4:0]  zeros;

  assign sum = s1_subtract ? {1'b0, s1_big_mant, 3'd0} - {1'b0, s1_small}
                           : {1'b0, s1_big_mant, 3'd0} + {1'b0, s1_small};

  always_comb begin
    zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (sum[bit_index]) begin
        zeros = 5'(26 - bit_index);
      end
    end
  end

  logic [27:0] s2_sum;
  logic [4:0]  s2_zeros;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_zeros <= zeros;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic [25:0] shifted;               // leading one dropped
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        round_up;
  logic [23:0] rounded;              // fraction with the carry into the exponent
  logic [9:0]  exponent_rounded;
  logic [31:0] result;

  assign shifted = s2_sum[25:0] << s2_zeros;

  always_comb begin
    if (s2_sum[27]) begin
      fraction = s2_sum[26:4];
      guard = s2_sum[3];
      sticky = |s2_sum[2:0];
      exponent = {2'b00, s2_exponent} + 10'd1;
    end else begin
      fraction = shifted[25:3];
      guard = shifted[2];
      sticky = |shifted[1:0];
      exponent = {2'b00, s2_exponent} - {5'd0, s2_zeros};
    end
  end

  assign round_up = guard && (sticky || fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, rounded[23]};

  always_comb begin
    if (s2_nan) begin
      result = ilu_pkg::QNAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hff, 23'd0};
    end else if (s2_sum == 28'd0) begin
      result = {s2_zero_sign, 31'd0};
    end else if (!exponent_rounded[9] && exponent_rounded[8:0] >= 9'd255) begin
      result = {s2_sign, 8'hff, 23'd0};
    end else if (exponent_rounded[9] || exponent_rounded == 10'd0) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    difference <= result;
  end

endmodule
