// Merge of pivot rows against the working row's columns, with the match FIFO ahead of the multiply-subtract.
module ilu_lane_merge #(
  parameter int MERGE_WIDTH = 2
) (
  input  logic              clk,
  input  logic              reset_n,

  // WORKING ROW
  input  logic              start,             // pulse: a row begins factoring
  input  logic [6:0]        pivots,            // lower entries to merge, 0 for a row not factored
  input  logic [7:0]        entries,
  input  logic [127:0][9:0] columns,
  input  logic [9:0]        diagonal_column,   // row index of the working row

  // PIVOT BUFFER HEAD
  input  logic              head_valid,
  input  logic [127:0]      head_data,
  input  logic [1:0]        head_keep,
  input  logic              head_first,
  input  logic              head_last,
  input  logic              head_fetched,
  output logic              head_pop,

  // OPERATIONS TO THE MULTIPLY-SUBTRACT
  output logic              op_valid,
  output logic              op_scale,
  output logic [6:0]        op_slot,
  output logic [9:0]        op_column,
  output logic [31:0]       op_value,
  input  logic              op_ready,

  // PROGRESS
  output logic [7:0]        started,           // pivot headers taken
  output logic              idle,              // every pivot merged and every operation issued
  output logic              mark,              // pulse: a pivot header carries the mark
  output logic              diagonal_hit,      // an update of the diagonal enters the queue
  output logic              diagonal_passed,   // no later update of the diagonal can come
  output logic              first_compare,     // pulse: first compare of a fetched pivot row
  output logic [1:0]        first_compare_slot // low bits of that pivot's slot
);

  localparam int WINDOW = 2 * MERGE_WIDTH;
  localparam int QUEUE_DEPTH = 4;

  // MATCH QUEUE
  logic [QUEUE_DEPTH-1:0] queue_scale;
  logic [6:0]  queue_slot [QUEUE_DEPTH];
  logic [9:0]  queue_column [QUEUE_DEPTH];
  logic [31:0] queue_value [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_used;
  logic        room;

  assign room = queue_used <= 3'(QUEUE_DEPTH - MERGE_WIDTH);

  // MERGE STATE
  logic       active;
  logic [7:0] pointer;                 // first working slot not yet passed
  logic [1:0] consumed;
  logic       compare_pending;
  logic [6:0] pivot_count;

  // WINDOW OF WORKING COLUMNS
  logic [WINDOW-1:0]      window_valid;
  logic [WINDOW-1:0][9:0] window_column;

  always_comb begin
    for (int t = 0; t < WINDOW; t++) begin
      window_valid[t] = (pointer + 8'(t)) < entries;
      window_column[t] = columns[7'(pointer + 8'(t))];
    end
  end

  // PIVOT ENTRIES OFFERED THIS CYCLE
  logic [1:0]  pending;
  logic [MERGE_WIDTH-1:0]       offer_valid;
  logic [MERGE_WIDTH-1:0]       offer_half;
  logic [MERGE_WIDTH-1:0][9:0]  offer_column;
  logic [MERGE_WIDTH-1:0][31:0] offer_value;

  assign pending = head_keep & ~consumed;

  always_comb begin
    offer_valid[0] = pending != 2'b00;
    offer_half[0] = !pending[0];
    for (int c = 1; c < MERGE_WIDTH; c++) begin
      offer_valid[c] = pending == 2'b11;
      offer_half[c] = 1'b1;
    end
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      offer_column[c] = offer_half[c] ? head_data[105:96] : head_data[41:32];
      offer_value[c] = offer_half[c] ? head_data[95:64] : head_data[31:0];
    end
  end

  // COMPARE AND ADVANCE
  logic                  data_cycle;
  logic [MERGE_WIDTH-1:0] resolved;
  logic [MERGE_WIDTH-1:0] take;
  logic                  take_chain;
  logic [MERGE_WIDTH-1:0] hit;
  logic [MERGE_WIDTH-1:0][6:0] hit_slot;
  logic [MERGE_WIDTH-1:0][7:0] passed;
  logic [7:0]            advance;
  logic [1:0]            consumed_next;

  assign data_cycle = active && head_valid && !head_first;

  always_comb begin
    take_chain = data_cycle && room;
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      take_chain = take_chain && resolved[c];
      take[c] = take_chain;
    end
  end

  always_comb begin
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      resolved[c] = offer_valid[c] && (!window_valid[WINDOW-1] || window_column[WINDOW-1] >= offer_column[c]);
      hit[c] = 1'b0;
      hit_slot[c] = 7'd0;
      passed[c] = 8'd0;
      for (int t = 0; t < WINDOW; t++) begin
        if (window_valid[t] && window_column[t] == offer_column[c]) begin
          hit[c] = 1'b1;
          hit_slot[c] = 7'(pointer + 8'(t));
        end
        if (window_valid[t] && window_column[t] <= offer_column[c]) begin
          passed[c] = passed[c] + 8'd1;
        end
      end
    end
    advance = 8'd0;
    consumed_next = consumed;
    if (data_cycle && offer_valid[0] && !resolved[0]) begin
      advance = 8'(WINDOW);
    end
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      if (take[c]) begin
        advance = passed[c];
        consumed_next[offer_half[c]] = 1'b1;
      end
    end
  end

  // HEADERS
  logic header_cycle;
  logic header_kept;

  assign header_cycle = head_valid && head_first && !active && room && pivot_count != 7'd0 && started != {1'b0, pivot_count};
  assign header_kept = head_data[ilu_pkg::H_KEPT];
  assign mark = header_cycle && head_data[ilu_pkg::H_MARK];

  logic word_done;

  assign word_done = data_cycle && (head_keep & ~consumed_next) == 2'b00;
  assign head_pop = header_cycle || word_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      started <= 8'd0;
      pivot_count <= 7'd0;
      consumed <= 2'b00;
      compare_pending <= 1'b0;
    end else if (start) begin
      active <= 1'b0;
      started <= 8'd0;
      pivot_count <= pivots;
      consumed <= 2'b00;
      compare_pending <= 1'b0;
    end else begin
      if (header_cycle) begin
        active <= !head_last;
        started <= started + 8'd1;
        compare_pending <= !head_last;
      end else if (word_done) begin
        active <= !head_last;
        consumed <= 2'b00;
      end else if (data_cycle) begin
        consumed <= consumed_next;
      end
      if (data_cycle) begin
        compare_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_cycle) begin
      pointer <= started + 8'd1;
    end else begin
      pointer <= pointer + advance;
    end
  end

  // DIAGONAL PROGRESS
  // Pivot count equals the diagonal's slot, and every pivot header has been taken once started reaches it.
  always_comb begin
    diagonal_hit = 1'b0;
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      if (take[c] && hit[c] && offer_column[c] == diagonal_column) begin
        diagonal_hit = 1'b1;
      end
    end
  end

  assign diagonal_passed = started == {1'b0, pivot_count} && (!active || pointer > {1'b0, pivot_count});

  assign first_compare = data_cycle && compare_pending && head_fetched;
  assign first_compare_slot = started[1:0] - 2'd1;
  assign idle = started == {1'b0, pivot_count} && !active && queue_used == 3'd0;

  // QUEUE WRITES
  logic [1:0]  push_count;
  logic [1:0][6:0]  push_slot;
  logic [1:0][9:0]  push_column;
  logic [1:0][31:0] push_value;
  logic [1:0]       push_scale;

  always_comb begin
    push_count = 2'd0;
    push_slot = '0;
    push_column = '0;
    push_value = '0;
    push_scale = 2'b00;
    if (header_cycle) begin
      push_count = 2'd1;
      push_scale[0] = 1'b1;
      push_slot[0] = started[6:0];
      push_column[0] = head_data[41:32];
      push_value[0] = header_kept ? head_data[31:0] : ilu_pkg::QNAN;
    end
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      if (take[c] && hit[c]) begin
        push_slot[push_count[0]] = hit_slot[c];
        push_column[push_count[0]] = offer_column[c];
        push_value[push_count[0]] = offer_value[c];
        push_count = push_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (2'(n) < push_count) begin
        queue_scale[queue_write + 2'(n)] <= push_scale[n];
        queue_slot[queue_write + 2'(n)] <= push_slot[n];
        queue_column[queue_write + 2'(n)] <= push_column[n];
        queue_value[queue_write + 2'(n)] <= push_value[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_used <= 3'd0;
    end else begin
      queue_write <= queue_write + push_count;
      queue_read <= queue_read + {1'b0, op_ready};
      queue_used <= queue_used + {1'b0, push_count} - {2'b00, op_ready};
    end
  end

  assign op_valid = queue_used != 3'd0;
  assign op_scale = queue_scale[queue_read];
  assign op_slot = queue_slot[queue_read];
  assign op_column = queue_column[queue_read];
  assign op_value = queue_value[queue_read];

endmodule
