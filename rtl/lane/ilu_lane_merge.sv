// Merge of pivot rows against the working row streamed from its register file, with the match FIFO ahead of the multiply-subtract.
module ilu_lane_merge #(
  parameter int MERGE_WIDTH = 2
) (
  input  logic              clk,
  input  logic              reset_n,

  // WORKING ROW
  input  logic              start,             // pulse: a row begins factoring
  input  logic [6:0]        pivots,            // lower entries to merge, 0 for a row not factored
  input  logic [7:0]        entries,
  input  logic [9:0]        diagonal_column,   // row index of the working row

  // STREAM FROM THE REGISTER FILE
  output logic              read_request,
  output logic [6:0]        read_slot,
  input  logic              read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       read_data,         // one cycle after a granted request
  /* verilator lint_on UNUSEDSIGNAL */

  // RESULTS OF THE MULTIPLY-SUBTRACT
  input  logic              result_valid,      // result stage, written at the end of the cycle
  input  logic [6:0]        result_slot,
  input  logic [31:0]       result_value,
  input  logic              written_valid,     // write-back register, written in the cycle before
  input  logic [6:0]        written_slot,
  input  logic [31:0]       written_value,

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
  output logic [31:0]       op_value,          // r(k) or u(k,j)
  output logic [31:0]       op_entry,          // a(i,k) or a(i,j), current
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
  localparam int STREAM_DEPTH = WINDOW + 3;
  localparam int KEEP = WINDOW + 1;      // the next pivot's own entry and its first window
  localparam int QUEUE_DEPTH = 4;

  // MATCH QUEUE
  logic [QUEUE_DEPTH-1:0] queue_scale;
  logic [6:0]  queue_slot [QUEUE_DEPTH];
  logic [31:0] queue_value [QUEUE_DEPTH];
  logic [31:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_used;
  logic        room;

  assign room = queue_used <= 3'(QUEUE_DEPTH - MERGE_WIDTH);

  // MERGE STATE
  logic       active;
  logic [1:0] consumed;
  logic       compare_pending;
  logic [6:0] pivot_count;
  logic       streaming;

  assign streaming = pivot_count != 7'd0 && (started != {1'b0, pivot_count} || active);

  // STREAM QUEUE
  // Entries hold consecutive slots from head_slot on; head_slot is the first working slot not
  // yet passed. The first entries are flip-flops that the compare reads directly.
  logic [7:0]                         head_slot;
  logic [2:0]                         stream_count;
  logic [STREAM_DEPTH-1:0][9:0]       stream_column;
  logic [STREAM_DEPTH-1:0][31:0]      stream_entry;
  logic [7:0]                         next_read;
  logic                               landing;
  logic [6:0]                         landing_slot;

  // KEPT ENTRIES
  // The next pivot's stream starts again at its own slot, which this pivot's stream has already
  // passed. The entries from slot started on are kept aside, so that the next pivot starts
  // without waiting for the read port.
  logic [2:0]                 kept_count;
  logic [KEEP-1:0][9:0]       kept_column;
  logic [KEEP-1:0][31:0]      kept_entry;

  // FORWARDING
  // Every entry carried toward the subtractor takes a result as it is written. A read in the
  // cycle of a write to its slot returns the old word, so the landing also takes the write-back
  // register.
  logic                    landing_from_result;
  logic                    landing_from_written;
  logic [STREAM_DEPTH-1:0] stream_from_result;
  logic [KEEP-1:0]         kept_from_result;
  logic [QUEUE_DEPTH-1:0]  match_from_result;
  logic [31:0]             landing_entry;
  logic [STREAM_DEPTH-1:0][31:0] stream_current;
  logic [KEEP-1:0][31:0]   kept_current;

  assign landing_from_result = result_valid && result_slot == landing_slot;  // forward: result_to_landing
  assign landing_from_written = written_valid && written_slot == landing_slot;  // forward: written_to_landing
  assign stream_from_result = result_valid ? STREAM_DEPTH'(1) << 8'({1'b0, result_slot} - head_slot) : '0;  // forward: result_to_stream
  assign kept_from_result = result_valid ? KEEP'(1) << 8'({1'b0, result_slot} - started) : '0;  // forward: result_to_kept

  for (genvar n = 0; n < QUEUE_DEPTH; n++) begin : g_match_forward
    assign match_from_result[n] = result_valid && result_slot == queue_slot[n];  // forward: result_to_match
  end

  assign landing_entry = landing_from_result ? result_value : (landing_from_written ? written_value : read_data[31:0]);

  always_comb begin
    for (int t = 0; t < STREAM_DEPTH; t++) begin
      stream_current[t] = stream_from_result[t] ? result_value : stream_entry[t];
    end
    for (int j = 0; j < KEEP; j++) begin
      kept_current[j] = kept_from_result[j] ? result_value : kept_entry[j];
    end
  end

  // WINDOW OF WORKING COLUMNS
  logic [WINDOW-1:0] window_landed;
  logic [WINDOW-1:0] window_in_row;

  always_comb begin
    for (int t = 0; t < WINDOW; t++) begin
      window_landed[t] = 3'(t) < stream_count;
      window_in_row[t] = (head_slot + 8'(t)) < entries;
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
  // An offer is resolved once the window holds a column at or above it, or the row's end. An
  // offer still above every landed entry passes them all.
  logic                  data_cycle;
  logic [MERGE_WIDTH-1:0] resolved;
  logic [MERGE_WIDTH-1:0] take;
  logic                  take_chain;
  logic [MERGE_WIDTH-1:0] hit;
  logic [MERGE_WIDTH-1:0][2:0] hit_index;
  logic [MERGE_WIDTH-1:0][2:0] passed;
  logic [2:0]            advance;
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
      resolved[c] = 1'b0;
      hit[c] = 1'b0;
      hit_index[c] = 3'd0;
      passed[c] = 3'd0;
      for (int t = 0; t < WINDOW; t++) begin
        if (window_landed[t] && stream_column[t] == offer_column[c]) begin
          hit[c] = 1'b1;
          hit_index[c] = 3'(t);
        end
        if (window_landed[t] && stream_column[t] <= offer_column[c]) begin
          passed[c] = passed[c] + 3'd1;
        end
        if (3'(t) <= stream_count
            && (!window_in_row[t] || (window_landed[t] && stream_column[t] >= offer_column[c]))) begin
          resolved[c] = offer_valid[c];
        end
      end
    end
    advance = 3'd0;
    consumed_next = consumed;
    if (data_cycle && offer_valid[0] && !resolved[0]) begin
      advance = passed[0];
    end
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      if (take[c]) begin
        advance = passed[c];
        consumed_next[offer_half[c]] = 1'b1;
      end
    end
  end

  // HEADERS
  // A header needs its pivot's own entry, a(i,k), at the head of the stream for the scale.
  logic header_cycle;
  logic header_kept;

  assign header_cycle = head_valid && head_first && !active && room && pivot_count != 7'd0
                     && started != {1'b0, pivot_count} && stream_count != 3'd0;
  assign header_kept = head_data[ilu_pkg::H_KEPT];
  assign mark = header_cycle && head_data[ilu_pkg::H_MARK];

  logic word_done;
  logic pivot_done;

  assign word_done = data_cycle && (head_keep & ~consumed_next) == 2'b00;
  assign pivot_done = word_done && head_last;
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

  // STREAM READS
  // Reads are issued from registered state: the queue's head and the next slot to read. A read
  // issued as a pivot ends is dropped unless it is the next slot of the kept entries.
  logic issue;
  logic issue_kept;

  assign read_request = streaming && 8'(next_read - head_slot) < 8'(STREAM_DEPTH) && next_read < entries;
  assign read_slot = next_read[6:0];
  assign issue = read_request && read_grant;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      landing <= 1'b0;
    end else begin
      landing <= issue && (!pivot_done || issue_kept);
    end
    landing_slot <= read_slot;
  end

  // STREAM QUEUE UPDATE
  // A pivot's last word puts the kept entries back at the head. A landing is taken only as the
  // next slot after the queue's tail, so a read issued before that is dropped. The tail moves
  // with landings alone, so its compares come from registers.
  logic [7:0]                    stream_tail;
  logic [7:0]                    kept_tail;
  logic                          landing_at_stream_tail;
  logic                          landing_at_kept_tail;
  logic [2:0]                    pop;
  logic [2:0]                    base_count;
  logic [STREAM_DEPTH-1:0][9:0]  base_column;
  logic [STREAM_DEPTH-1:0][31:0] base_entry;
  logic                          stream_take;
  logic [7:0]                    tail_next;

  assign stream_tail = head_slot + 8'(stream_count);
  assign kept_tail = started + 8'(kept_count);
  assign landing_at_stream_tail = landing && streaming && {1'b0, landing_slot} == stream_tail;
  assign landing_at_kept_tail = landing && streaming && {1'b0, landing_slot} == kept_tail;

  always_comb begin
    pop = header_cycle ? 3'd1 : (data_cycle ? advance : 3'd0);
    base_column = '0;
    base_entry = '0;
    if (pivot_done) begin
      base_count = kept_count;
      for (int j = 0; j < KEEP; j++) begin
        base_column[j] = kept_column[j];
        base_entry[j] = kept_current[j];
      end
    end else begin
      base_count = stream_count - pop;
      for (int t = 0; t < STREAM_DEPTH; t++) begin
        for (int n = 0; n <= WINDOW; n++) begin
          if (3'(n) == pop && t + n < STREAM_DEPTH) begin
            base_column[t] = stream_column[t + n];
            base_entry[t] = stream_current[t + n];
          end
        end
      end
    end
    stream_take = pivot_done ? landing_at_kept_tail : landing_at_stream_tail;
    tail_next = (pivot_done ? kept_tail : stream_tail) + {7'd0, stream_take};
    issue_kept = issue && {1'b0, read_slot} == tail_next && base_count + {2'd0, stream_take} < 3'(STREAM_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      head_slot <= 8'd0;
      stream_count <= 3'd0;
      next_read <= 8'd0;
    end else begin
      head_slot <= pivot_done ? started : head_slot + 8'(pop);
      stream_count <= base_count + {2'd0, stream_take};
      if (pivot_done) begin
        next_read <= tail_next + {7'd0, issue_kept};
      end else begin
        next_read <= next_read + {7'd0, issue};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < STREAM_DEPTH; t++) begin
      if (stream_take && 3'(t) == base_count) begin
        stream_column[t] <= read_data[41:32];
        stream_entry[t] <= landing_entry;
      end else begin
        stream_column[t] <= base_column[t];
        stream_entry[t] <= base_entry[t];
      end
    end
  end

  // KEPT ENTRIES UPDATE
  // At a header the entries behind the pivot's own one become the kept entries of the next,
  // whose tail is then the stream's.
  logic [2:0]            kept_base_count;
  logic [KEEP-1:0][9:0]  kept_base_column;
  logic [KEEP-1:0][31:0] kept_base_entry;
  logic                  kept_take;

  always_comb begin
    if (header_cycle) begin
      kept_base_count = stream_count - 3'd1 > 3'(KEEP) ? 3'(KEEP) : stream_count - 3'd1;
      for (int j = 0; j < KEEP; j++) begin
        kept_base_column[j] = stream_column[j + 1];
        kept_base_entry[j] = stream_current[j + 1];
      end
      kept_take = landing_at_stream_tail && stream_count - 3'd1 < 3'(KEEP);
    end else begin
      kept_base_count = kept_count;
      kept_base_column = kept_column;
      kept_base_entry = kept_current;
      kept_take = landing_at_kept_tail && kept_count < 3'(KEEP);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      kept_count <= 3'd0;
    end else begin
      kept_count <= kept_base_count + {2'd0, kept_take};
    end
    for (int j = 0; j < KEEP; j++) begin
      if (kept_take && 3'(j) == kept_base_count) begin
        kept_column[j] <= read_data[41:32];
        kept_entry[j] <= landing_entry;
      end else begin
        kept_column[j] <= kept_base_column[j];
        kept_entry[j] <= kept_base_entry[j];
      end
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

  assign diagonal_passed = started == {1'b0, pivot_count} && (!active || head_slot > {1'b0, pivot_count});

  assign first_compare = data_cycle && compare_pending && head_fetched;
  assign first_compare_slot = started[1:0] - 2'd1;
  assign idle = started == {1'b0, pivot_count} && !active && queue_used == 3'd0;

  // QUEUE WRITES
  logic [1:0]       push_count;
  logic [1:0][6:0]  push_slot;
  logic [1:0][31:0] push_value;
  logic [1:0][31:0] push_entry;
  logic [1:0]       push_scale;

  always_comb begin
    push_count = 2'd0;
    push_slot = '0;
    push_value = '0;
    push_entry = '0;
    push_scale = 2'b00;
    if (header_cycle) begin
      push_count = 2'd1;
      push_scale[0] = 1'b1;
      push_slot[0] = started[6:0];
      push_value[0] = header_kept ? head_data[31:0] : ilu_pkg::QNAN;
      push_entry[0] = stream_current[0];
    end
    for (int c = 0; c < MERGE_WIDTH; c++) begin
      if (take[c] && hit[c]) begin
        push_slot[push_count[0]] = 7'(head_slot + 8'(hit_index[c]));
        push_value[push_count[0]] = offer_value[c];
        push_entry[push_count[0]] = stream_current[hit_index[c]];
        push_count = push_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < QUEUE_DEPTH; n++) begin
      if (2'(2'(n) - queue_write) < push_count) begin
        queue_scale[n] <= push_scale[1'(2'(n) - queue_write)];
        queue_slot[n] <= push_slot[1'(2'(n) - queue_write)];
        queue_value[n] <= push_value[1'(2'(n) - queue_write)];
        queue_entry[n] <= push_entry[1'(2'(n) - queue_write)];
      end else if (match_from_result[n]) begin
        queue_entry[n] <= result_value;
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
  assign op_value = queue_value[queue_read];
  assign op_entry = match_from_result[queue_read] ? result_value : queue_entry[queue_read];

endmodule
