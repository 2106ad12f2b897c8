// Multiply-subtract pipeline that updates the working row in place.
module ilu_lane_mulsub (
  input  logic        clk,
  input  logic        reset_n,

  // ROW START
  input  logic        start,           // pulse: a row with pivots begins factoring

  // OPERATIONS FROM THE MERGE
  input  logic        op_valid,
  input  logic        op_scale,        // 1: l(i,k) = a(i,k) r(k) into slot, 0: update of slot
  input  logic [6:0]  op_slot,
  input  logic [9:0]  op_column,
  input  logic [31:0] op_value,        // r(k) or u(k,j)
  output logic        op_ready,

  // WORKING ROW
  output logic        read_enable,
  output logic [6:0]  read_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] read_data,       // one cycle after read_enable, value bits only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        write_enable,
  output logic [6:0]  write_slot,
  output logic [63:0] write_data,

  // STATUS
  output logic        busy,
  output logic        update_written
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;   // loads the first pivot's a(i,k)

  // PIPELINE REGISTERS
  logic        load_pending;
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [6:0]  issue_slot;
  logic [9:0]  issue_column;
  logic [31:0] issue_value;
  logic        m1_valid;
  logic [1:0]  m1_kind;
  logic [6:0]  m1_slot;
  logic [6:0]  m1_read_slot;
  logic [9:0]  m1_column;
  logic        m2_valid;
  logic [1:0]  m2_kind;
  logic [6:0]  m2_slot;
  logic [9:0]  m2_column;
  logic [31:0] m2_a;
  logic        m3_valid;
  logic [1:0]  m3_kind;
  logic [6:0]  m3_slot;
  logic [9:0]  m3_column;
  logic        m4_valid;
  logic [1:0]  m4_kind;
  logic [6:0]  m4_slot;
  logic [9:0]  m4_column;
  logic        s_valid;
  logic [1:0]  s_kind;
  logic [6:0]  s_slot;
  logic [9:0]  s_column;
  logic [31:0] s_value;
  logic        w_valid;
  logic [6:0]  w_slot;
  logic [31:0] w_value;
  logic [31:0] next_value;             // a(i,k) of the next pivot, kept current
  logic [6:0]  next_slot;
  logic [31:0] multiplier;             // l(i,k) of the current pivot

  // ISSUE
  logic scale_hazard;
  logic issue_update;
  logic issue_scale;
  logic issue_load;

  // A scale needs the final a(i,k), so it waits until no update of that slot is short of the result stage.
  assign scale_hazard = (issue_valid && (issue_kind != KIND_UPDATE || issue_slot == op_slot))
                     || (m1_valid && m1_kind == KIND_UPDATE && m1_slot == op_slot)
                     || (m2_valid && m2_kind == KIND_UPDATE && m2_slot == op_slot)
                     || (m3_valid && m3_kind == KIND_UPDATE && m3_slot == op_slot);

  assign issue_load = load_pending;
  // The first update after a scale waits until l(i,k) is in the multiplier register, so that no
  // forward from the product reaches the multiplier's inputs.
  assign issue_update = !load_pending && op_valid && !op_scale && !(issue_valid && issue_kind == KIND_SCALE)
                     && !(m1_valid && m1_kind == KIND_SCALE);
  assign issue_scale = !load_pending && op_valid && op_scale && !scale_hazard;
  assign op_ready = issue_update || issue_scale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      load_pending <= start;
      issue_valid <= issue_load || issue_update || issue_scale;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= issue_load ? KIND_LOAD : (op_scale ? KIND_SCALE : KIND_UPDATE);
    issue_slot <= op_slot;
    issue_column <= op_column;
    issue_value <= op_value;
  end

  // READ AND MULTIPLY
  logic [31:0] multiply_x;
  logic [31:0] product;

  assign read_enable = issue_valid;
  assign read_slot = issue_kind == KIND_UPDATE ? issue_slot : (issue_kind == KIND_SCALE ? issue_slot + 7'd1 : 7'd0);

  always_comb begin
    if (issue_kind == KIND_SCALE) begin
      multiply_x = (s_valid && s_slot == next_slot) ? s_value : next_value;
    end else begin
      multiply_x = multiplier;
    end
  end

  ilu_fp_mul u_mul (
    .clk    (clk),
    .x      (multiply_x),
    .y      (issue_value),
    .product(product)
  );

  // OPERAND FORWARDING
  logic [31:0] read_value;

  always_comb begin
    if (s_valid && s_slot == m1_read_slot) begin
      read_value = s_value;
    end else if (w_valid && w_slot == m1_read_slot) begin
      read_value = w_value;
    end else begin
      read_value = read_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
      s_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      m1_valid <= issue_valid;
      m2_valid <= m1_valid && m1_kind != KIND_LOAD;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
      s_valid <= m4_valid;
      w_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_kind <= issue_kind;
    m1_slot <= issue_slot;
    m1_read_slot <= read_slot;
    m1_column <= issue_column;
    m2_kind <= m1_kind;
    m2_slot <= m1_slot;
    m2_column <= m1_column;
    m2_a <= read_value;
    m3_kind <= m2_kind;
    m3_slot <= m2_slot;
    m3_column <= m2_column;
    m4_kind <= m3_kind;
    m4_slot <= m3_slot;
    m4_column <= m3_column;
    s_kind <= m4_kind;
    s_slot <= m4_slot;
    s_column <= m4_column;
    w_slot <= s_slot;
    w_value <= s_value;
  end

  // NEXT PIVOT VALUE AND MULTIPLIER
  always_ff @(posedge clk) begin
    if (m1_valid && m1_kind != KIND_UPDATE) begin
      next_value <= read_value;
      next_slot <= m1_read_slot;
    end else if (s_valid && s_slot == next_slot) begin
      next_value <= s_value;
    end
    if (m2_valid && m2_kind == KIND_SCALE) begin
      multiplier <= product;
    end
  end

  // SUBTRACT
  logic [31:0] subtract_a;
  logic [31:0] subtract_b;
  logic [31:0] difference;

  // An update three issues behind one of the same slot takes the result as it is written.
  always_comb begin
    if (m2_kind == KIND_SCALE) begin
      subtract_a = product;
      subtract_b = 32'd0;
    end else begin
      subtract_a = (s_valid && s_slot == m2_slot) ? s_value : m2_a;
      subtract_b = product;
    end
  end

  ilu_fp_sub u_sub (
    .clk       (clk),
    .a         (subtract_a),
    .b         (subtract_b),
    .difference(difference)
  );

  assign s_value = difference;

  // WRITE BACK
  assign write_enable = s_valid;
  assign write_slot = s_slot;
  assign write_data = {16'd0, 6'd0, s_column, s_value};

  assign busy = load_pending || issue_valid || m1_valid || m2_valid || m3_valid || m4_valid || s_valid;
  assign update_written = s_valid && s_kind == KIND_UPDATE;

endmodule
