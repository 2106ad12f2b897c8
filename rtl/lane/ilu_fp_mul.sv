// Two-stage FP32 multiplier, round to nearest even, subnormals read and written as zero.
module ilu_fp_mul (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] product          // two cycles after x and y
);

  // STAGE 1: SPLIT PRODUCT AND EXPONENT
  logic        x_zero;
  logic        y_zero;
  logic        x_inf;
  logic        y_inf;
  logic        x_nan;
  logic        y_nan;
  logic [23:0] x_mant;
  logic [23:0] y_mant;

  assign x_zero = x[30:23] == 8'd0;
  assign y_zero = y[30:23] == 8'd0;
  assign x_inf = x[30:23] == 8'hff && x[22:0] == 23'd0;
  assign y_inf = y[30:23] == 8'hff && y[22:0] == 23'd0;
  assign x_nan = x[30:23] == 8'hff && x[22:0] != 23'd0;
  assign y_nan = y[30:23] == 8'hff && y[22:0] != 23'd0;
  assign x_mant = {1'b1, x[22:0]};
  assign y_mant = {1'b1, y[22:0]};

  logic [35:0] s1_low;                 // x_mant times the low 12 bits of y_mant
  logic [35:0] s1_high;                // x_mant times the high 12 bits of y_mant
  logic [9:0]  s1_exponent;            // biased, before normalization
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_low <= x_mant * y_mant[11:0];
    s1_high <= x_mant * y_mant[23:12];
    s1_exponent <= {2'b00, x[30:23]} + {2'b00, y[30:23]} - 10'd127;
    s1_sign <= x[31] ^ y[31];
    s1_nan <= x_nan || y_nan || (x_inf && y_zero) || (y_inf && x_zero);
    s1_inf <= x_inf || y_inf;
    s1_zero <= x_zero || y_zero;
  end

  // STAGE 2: SUM, NORMALIZE, ROUND
  logic [47:0] full;
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        round_up;
  logic [23:0] rounded;              // fraction with the carry into the exponent
  logic [9:0]  exponent_rounded;
  logic        tiny_rounds_up;
  logic [31:0] result;

  assign full = {12'd0, s1_low} + {s1_high, 12'd0};

  always_comb begin
    if (full[47]) begin
      mant = full[47:24];
      guard = full[23];
      sticky = |full[22:0];
      exponent = s1_exponent + 10'd1;
    end else begin
      mant = full[46:23];
      guard = full[22];
      sticky = |full[21:0];
      exponent = s1_exponent;
    end
  end

  assign round_up = guard && (sticky || mant[0]);
  assign rounded = {1'b0, mant[22:0]} + {23'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, rounded[23]};

  // A value just below the smallest normal rounds up to it at subnormal precision, so it is not flushed.
  assign tiny_rounds_up = exponent == 10'd0 && mant == 24'hffffff;

  always_comb begin
    if (s1_nan) begin
      result = ilu_pkg::QNAN;
    end else if (s1_inf) begin
      result = {s1_sign, 8'hff, 23'd0};
    end else if (s1_zero) begin
      result = {s1_sign, 31'd0};
    end else if (!exponent_rounded[9] && exponent_rounded[8:0] >= 9'd255) begin
      result = {s1_sign, 8'hff, 23'd0};
    end else if (tiny_rounds_up) begin
      result = {s1_sign, 8'd1, 23'd0};
    end else if (exponent_rounded[9] || exponent_rounded == 10'd0) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
