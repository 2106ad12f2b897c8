// Pivot scheduler: finds each pivot row finished, then captures its broadcast or fetches it.
module ilu_lane_sched (
  input  logic              clk,
  input  logic              reset_n,

  // WORKING ROW
  input  logic              start,
  input  logic [6:0]        pivots,
  input  logic              buffer,            // working-row buffer of the row
  input  logic [7:0]        merge_started,
  output logic              idle,

  // LOWER ENTRIES, READ FROM THE ROW'S BUFFER
  output logic              read_request,
  output logic [6:0]        read_slot,
  input  logic              read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       read_data,         // one cycle after a granted request
  /* verilator lint_on UNUSEDSIGNAL */

  // PIVOT BUFFER
  input  logic [4:0]        buffer_used,
  input  logic              buffer_pop,
  output logic              push,
  output logic [127:0]      push_data,
  output logic [1:0]        push_keep,
  output logic              push_first,
  output logic              push_last,
  output logic              push_fetched,

  // PIVOT CHECK
  output logic              chk_req_valid,
  output logic [9:0]        chk_req_row,
  input  logic              chk_rsp_valid,
  input  logic              chk_rsp_done,

  // FETCH
  output logic              fetch_req_valid,
  output logic [9:0]        fetch_req_row,
  output logic [3:0]        fetch_req_credit,
  input  logic              fetch_rsp_valid,
  input  logic [127:0]      fetch_rsp_data,
  input  logic [1:0]        fetch_rsp_keep,
  input  logic              fetch_rsp_first,
  input  logic              fetch_rsp_last,
  output logic              fetch_crd,

  // BROADCAST
  input  logic              bcast_valid,
  input  logic [127:0]      bcast_data,
  input  logic [1:0]        bcast_keep,
  input  logic              bcast_first,

  // FETCH LATENCY
  input  logic [2:0]        first_compare_slot,  // buffer and low bits of the slot
  output logic [7:0]        latency,
  output logic [1:0]        latency_bank
);

  typedef enum logic [2:0] {
    IDLE,
    NEXT,
    WATCH,
    CAPTURE,
    FETCH,
    FETCHING
  } state_t;

  state_t     state;
  logic [6:0] slot;
  logic [6:0] pivot_count;
  logic       check_outstanding;
  logic [3:0] in_flight;               // fetch credits granted and not yet used, both fetches
  logic       draining;                // the older fetch has all its credits and is still arriving
  logic       header_in;               // header of the current fetch received
  logic [6:0] fetch_left;              // words of the current fetch after its header
  logic [6:0] beats_left;
  logic [6:0] beat_index;
  logic [7:0] capture_upper;

  logic [9:0] pivot_row;
  logic       pivot_hint;
  logic [3:0] free_words;

  assign idle = state == IDLE && !draining;

  // LOWER ENTRIES AHEAD
  // The columns and hints of the current slot and the next one are read ahead into registers.
  // A read lands one cycle after its grant, and is taken only where its slot belongs.
  logic [1:0]      ahead_valid;
  logic [1:0][9:0] ahead_column;
  logic [1:0]      ahead_hint;
  logic [6:0]      ahead_next;
  logic            ahead_landing;
  logic [6:0]      ahead_landing_slot;
  logic            pivot_ready;

  assign pivot_row = ahead_column[0];
  assign pivot_hint = ahead_hint[0];
  assign pivot_ready = ahead_valid[0];
  assign read_request = state != IDLE && ahead_next != pivot_count && 7'(ahead_next - slot) < 7'd2;
  assign read_slot = ahead_next;

  // A word popped this cycle is already counted as free. One word of the sixteen stays unused, so
  // that credits fit the four-bit fields.
  assign free_words = 4'(5'd15 - buffer_used - {1'b0, in_flight} + {4'd0, buffer_pop});

  // BROADCAST OF THE PIVOT
  logic       header_seen;
  logic [7:0] header_upper;
  logic [7:0] header_words;
  logic       header_fits;

  assign header_seen = state == WATCH && bcast_valid && bcast_first && bcast_data[41:32] == pivot_row;
  assign header_upper = bcast_data[ilu_pkg::H_UPPER_LSB +: 8];
  assign header_words = (bcast_data[ilu_pkg::H_KEPT] && header_upper != 8'd0) ? 8'd1 + ((header_upper + 8'd2) >> 1) : 8'd1;
  assign header_fits = header_words <= {4'd0, free_words} && !draining;

  // Only the diagonal and the upper entries of a captured row go to the merge.
  logic [7:0] entry_index;
  logic [1:0] capture_keep;

  assign entry_index = {beat_index, 1'b0};
  assign capture_keep[0] = bcast_keep[0] && entry_index != 8'd0 && entry_index <= capture_upper;
  assign capture_keep[1] = bcast_keep[1] && (entry_index + 8'd1) <= capture_upper;

  // FETCH REQUESTS AND CREDITS
  logic       request_now;
  logic       current_word;
  logic       current_last;
  logic [6:0] follow_words;
  logic       credit_now;
  logic       covered;

  assign request_now = (state == FETCH || (state == NEXT && pivot_ready && slot != pivot_count && pivot_hint
                        && {1'b0, slot} <= merge_started + 8'd1)) && free_words != 4'd0;
  assign current_word = state == FETCHING && fetch_rsp_valid && !draining;
  assign current_last = current_word && fetch_rsp_last;
  assign follow_words = 7'((fetch_rsp_data[ilu_pkg::H_UPPER_LSB +: 8] + 8'd1) >> 1);

  // After the header only the words still due get credits, so the next fetch can be issued
  // as soon as they are covered.
  assign credit_now = state == FETCHING && !fetch_req_valid && free_words != 4'd0
                   && (!header_in || {3'd0, in_flight} < fetch_left);
  assign covered = state == FETCHING && header_in && {3'd0, in_flight} == fetch_left && !current_last;

  // Credits beyond the words that follow the header are dropped from the count, because the owner
  // ends the fetch at its last word and never uses them.
  logic [3:0] due;

  assign due = in_flight - 4'd1 + {3'd0, credit_now};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= 4'd0;
      draining <= 1'b0;
      fetch_crd <= 1'b0;
    end else begin
      fetch_crd <= credit_now;
      if (request_now) begin
        in_flight <= in_flight - {3'd0, fetch_rsp_valid} + free_words;
      end else if (current_word && fetch_rsp_first) begin
        in_flight <= 4'(follow_words < {3'd0, due} ? follow_words : {3'd0, due});
      end else if (current_last) begin
        in_flight <= 4'd0;
      end else begin
        in_flight <= in_flight - {3'd0, fetch_rsp_valid} + {3'd0, credit_now};
      end
      if (covered) begin
        draining <= 1'b1;
      end else if (fetch_rsp_valid && fetch_rsp_last) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_now) begin
      header_in <= 1'b0;
    end else if (current_word && fetch_rsp_first) begin
      header_in <= 1'b1;
      fetch_left <= follow_words;
    end else if (current_word) begin
      fetch_left <= fetch_left - 7'd1;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      check_outstanding <= 1'b0;
      chk_req_valid <= 1'b0;
      fetch_req_valid <= 1'b0;
    end else begin
      chk_req_valid <= 1'b0;
      fetch_req_valid <= request_now;
      if (chk_rsp_valid) begin
        check_outstanding <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (slot == pivot_count) begin
            state <= IDLE;
          end else if (pivot_ready && {1'b0, slot} <= merge_started + 8'd1) begin
            if (request_now) begin
              state <= FETCHING;
            end else if (pivot_hint) begin
              state <= FETCH;
            end else if (!check_outstanding || chk_rsp_valid) begin
              chk_req_valid <= 1'b1;
              check_outstanding <= 1'b1;
              state <= WATCH;
            end
          end
        end
        WATCH: begin
          if (header_seen) begin
            state <= header_fits ? (header_words == 8'd1 ? NEXT : CAPTURE) : FETCH;
          end else if (chk_rsp_valid && chk_rsp_done) begin
            state <= FETCH;
          end
        end
        CAPTURE: begin
          if (bcast_valid && beats_left == 7'd1) begin
            state <= NEXT;
          end
        end
        FETCH: begin
          if (request_now) begin
            state <= FETCHING;
          end
        end
        FETCHING: begin
          if (current_last || covered) begin
            state <= NEXT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SLOT AND CAPTURE COUNTS
  logic slot_done;

  assign slot_done = (state == WATCH && header_seen && header_fits && header_words == 8'd1)
                  || (state == CAPTURE && bcast_valid && beats_left == 7'd1)
                  || current_last || covered;

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      slot <= 7'd0;
      pivot_count <= pivots;
    end else if (slot_done) begin
      slot <= slot + 7'd1;
    end
    if (header_seen) begin
      beats_left <= 7'(header_words - 8'd1);
      beat_index <= 7'd0;
      capture_upper <= header_upper;
    end else if (state == CAPTURE && bcast_valid) begin
      beats_left <= beats_left - 7'd1;
      beat_index <= beat_index + 7'd1;
    end
    if (state == NEXT) begin
      chk_req_row <= pivot_row;
      fetch_req_row <= pivot_row;
    end
    if (state == NEXT || state == FETCH) begin
      fetch_req_credit <= free_words;
    end
  end

  // LOWER ENTRIES AHEAD UPDATE
  logic [6:0] slot_next;

  assign slot_next = (state == IDLE && start) ? 7'd0 : slot + {6'd0, slot_done};

  always_ff @(posedge clk) begin
    if (!reset_n || (state == IDLE && start)) begin
      ahead_valid <= 2'b00;
      ahead_next <= 7'd0;
      ahead_landing <= 1'b0;
    end else begin
      ahead_landing <= read_request && read_grant;
      ahead_next <= ahead_next + {6'd0, read_request && read_grant};
      if (ahead_landing && ahead_landing_slot == slot_next) begin
        ahead_valid[0] <= 1'b1;
      end else if (slot_done) begin
        ahead_valid[0] <= ahead_valid[1];
      end
      if (ahead_landing && ahead_landing_slot == slot_next + 7'd1) begin
        ahead_valid[1] <= 1'b1;
      end else if (slot_done) begin
        ahead_valid[1] <= 1'b0;
      end
    end
    ahead_landing_slot <= read_slot;
    if (ahead_landing && ahead_landing_slot == slot_next) begin
      ahead_column[0] <= read_data[41:32];
      ahead_hint[0] <= read_data[49];
    end else if (slot_done) begin
      ahead_column[0] <= ahead_column[1];
      ahead_hint[0] <= ahead_hint[1];
    end
    if (ahead_landing && ahead_landing_slot == slot_next + 7'd1) begin
      ahead_column[1] <= read_data[41:32];
      ahead_hint[1] <= read_data[49];
    end
  end

  // PIVOT BUFFER WRITES
  always_comb begin
    push = 1'b0;
    push_data = fetch_rsp_data;
    push_keep = fetch_rsp_keep;
    push_first = fetch_rsp_first;
    push_last = fetch_rsp_last;
    push_fetched = 1'b1;
    if (fetch_rsp_valid) begin
      push = 1'b1;
    end else if (header_seen && header_fits) begin
      push = 1'b1;
      push_data = bcast_data;
      push_keep = 2'b00;
      push_first = 1'b1;
      push_last = header_words == 8'd1;
      push_fetched = 1'b0;
    end else if (state == CAPTURE) begin
      push = bcast_valid;
      push_data = bcast_data;
      push_keep = capture_keep;
      push_first = 1'b0;
      push_last = beats_left == 7'd1;
      push_fetched = 1'b0;
    end
  end

  // FETCH LATENCY, ONE COUNTER FOR EACH OF FOUR SLOTS IN FLIGHT IN EACH BUFFER
  logic [7:0][7:0] counter;
  logic [7:0][1:0] counter_bank;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (request_now && {buffer, slot[1:0]} == 3'(p)) begin
        counter[p] <= 8'd0;
        counter_bank[p] <= pivot_row[1:0];
      end else if (counter[p] != 8'hff) begin
        counter[p] <= counter[p] + 8'd1;
      end
    end
  end

  assign latency = counter[first_compare_slot];
  assign latency_bank = counter_bank[first_compare_slot];

endmodule
