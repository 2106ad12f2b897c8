// Multiply-subtract pipeline that updates the working row in place.
module ilu_lane_mulsub (
  input  logic        clk,
  input  logic        reset_n,

  // OPERATIONS FROM THE MERGE
  input  logic        op_valid,
  input  logic        op_scale,        // 1: l(i,k) = a(i,k) r(k) into slot, 0: update of slot
  input  logic [6:0]  op_slot,
  input  logic [31:0] op_value,        // r(k) or u(k,j)
  input  logic [31:0] op_entry,        // a(i,k) or a(i,j) as carried from the stream
  output logic        op_ready,

  // WORKING ROW
  output logic        write_enable,
  output logic [6:0]  write_slot,
  output logic [31:0] write_value,

  // RESULTS FOR FORWARDING
  output logic        written_valid,
  output logic [6:0]  written_slot,
  output logic [31:0] written_value,

  // STATUS
  output logic        busy,
  output logic        update_written
);

  // PIPELINE REGISTERS
  logic        issue_valid;
  logic        issue_scale;
  logic [6:0]  issue_slot;
  logic [31:0] issue_value;
  logic [31:0] issue_entry;
  logic        m1_valid;
  logic        m1_scale;
  logic [6:0]  m1_slot;
  logic [31:0] m1_entry;
  logic        m2_valid;
  logic        m2_scale;
  logic [6:0]  m2_slot;
  logic [31:0] m2_entry;
  logic        m3_valid;
  logic        m3_scale;
  logic [6:0]  m3_slot;
  logic        m4_valid;
  logic        m4_scale;
  logic [6:0]  m4_slot;
  logic        s_valid;
  logic        s_scale;
  logic [6:0]  s_slot;
  logic [31:0] s_value;
  logic        w_valid;
  logic [6:0]  w_slot;
  logic [31:0] w_value;
  logic [31:0] multiplier;             // l(i,k) of the current pivot

  // ISSUE
  logic scale_hazard;
  logic take_update;
  logic take_scale;

  // A scale needs the final a(i,k), so it waits until no update of that slot is short of the result stage.
  assign scale_hazard = (issue_valid && (issue_scale || issue_slot == op_slot))
                     || (m1_valid && !m1_scale && m1_slot == op_slot)
                     || (m2_valid && !m2_scale && m2_slot == op_slot)
                     || (m3_valid && !m3_scale && m3_slot == op_slot);

  // The first update after a scale waits until l(i,k) is in the multiplier register, so that no
  // forward from the product reaches the multiplier's inputs.
  assign take_update = op_valid && !op_scale && !(issue_valid && issue_scale) && !(m1_valid && m1_scale);
  assign take_scale = op_valid && op_scale && !scale_hazard;
  assign op_ready = take_update || take_scale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= op_ready;
    end
  end

  always_ff @(posedge clk) begin
    issue_scale <= op_scale;
    issue_slot <= op_slot;
    issue_value <= op_value;
    issue_entry <= op_entry;
  end

  // FORWARDING
  // Each stage that still holds a(i,j) takes a result of its slot as it is written. Two updates
  // of one slot have a scale between them, and an update waits until the scale is past the first
  // multiplier stage, so the later one is at most in that stage when the earlier one is written.
  // The subtractor's input therefore needs no forward.
  logic issue_from_result;
  logic m1_from_result;
  logic [31:0] issue_current;

  assign issue_from_result = s_valid && s_slot == issue_slot;  // forward: result_to_issue
  assign m1_from_result = s_valid && s_slot == m1_slot;  // forward: result_to_multiply
  assign issue_current = issue_from_result ? s_value : issue_entry;

  // MULTIPLY
  logic [31:0] multiply_x;
  logic [31:0] product;

  assign multiply_x = issue_scale ? issue_current : multiplier;

  ilu_fp_mul u_mul (
    .clk    (clk),
    .x      (multiply_x),
    .y      (issue_value),
    .product(product)
  );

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
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
      s_valid <= m4_valid;
      w_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_scale <= issue_scale;
    m1_slot <= issue_slot;
    m1_entry <= issue_current;
    m2_scale <= m1_scale;
    m2_slot <= m1_slot;
    m2_entry <= m1_from_result ? s_value : m1_entry;
    m3_scale <= m2_scale;
    m3_slot <= m2_slot;
    m4_scale <= m3_scale;
    m4_slot <= m3_slot;
    s_scale <= m4_scale;
    s_slot <= m4_slot;
    w_slot <= s_slot;
    w_value <= s_value;
  end

  always_ff @(posedge clk) begin
    if (m2_valid && m2_scale) begin
      multiplier <= product;
    end
  end

  // SUBTRACT
  logic [31:0] subtract_a;
  logic [31:0] subtract_b;
  logic [31:0] difference;

  always_comb begin
    if (m2_scale) begin
      subtract_a = product;
      subtract_b = 32'd0;
    end else begin
      subtract_a = m2_entry;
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
  assign write_value = s_value;
  assign written_valid = w_valid;
  assign written_slot = w_slot;
  assign written_value = w_value;

  assign busy = issue_valid || m1_valid || m2_valid || m3_valid || m4_valid || s_valid;
  assign update_written = s_valid && !s_scale;

endmodule
