// Pivot scheduler: finds each pivot row finished, then captures its broadcast or fetches it.
module ilu_lane_sched (
  input  logic              clk,
  input  logic              reset_n,

  // WORKING ROW
  input  logic              start,
  input  logic [6:0]        pivots,
  input  logic [127:0][9:0] columns,
  input  logic [127:0]      hints,
  input  logic [7:0]        merge_started,
  output logic              idle,

  // PIVOT BUFFER
  input  logic [3:0]        buffer_used,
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
  input  logic [1:0]        first_compare_slot,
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
  logic [3:0] in_flight;               // fetch credits granted and not yet used
  logic [6:0] beats_left;
  logic [6:0] beat_index;
  logic [7:0] capture_upper;

  logic [9:0] pivot_row;
  logic       pivot_hint;
  logic [3:0] free_words;

  assign idle = state == IDLE;
  assign pivot_row = columns[slot];
  assign pivot_hint = hints[slot];

  // A word popped this cycle is already counted as free.
  assign free_words = 4'd8 - buffer_used - in_flight + {3'd0, buffer_pop};

  // BROADCAST OF THE PIVOT
  logic       header_seen;
  logic [7:0] header_upper;
  logic [7:0] header_words;
  logic       header_fits;

  assign header_seen = state == WATCH && bcast_valid && bcast_first && bcast_data[41:32] == pivot_row;
  assign header_upper = bcast_data[ilu_pkg::H_UPPER_LSB +: 8];
  assign header_words = (bcast_data[ilu_pkg::H_KEPT] && header_upper != 8'd0) ? 8'd1 + ((header_upper + 8'd2) >> 1) : 8'd1;
  assign header_fits = header_words <= {4'd0, free_words};

  // Only the diagonal and the upper entries of a captured row go to the merge.
  logic [7:0] entry_index;
  logic [1:0] capture_keep;

  assign entry_index = {beat_index, 1'b0};
  assign capture_keep[0] = bcast_keep[0] && entry_index != 8'd0 && entry_index <= capture_upper;
  assign capture_keep[1] = bcast_keep[1] && (entry_index + 8'd1) <= capture_upper;

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      check_outstanding <= 1'b0;
      in_flight <= 4'd0;
      chk_req_valid <= 1'b0;
      fetch_req_valid <= 1'b0;
      fetch_crd <= 1'b0;
    end else begin
      chk_req_valid <= 1'b0;
      fetch_req_valid <= 1'b0;
      fetch_crd <= 1'b0;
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
          end else if ({1'b0, slot} <= merge_started + 8'd1) begin
            if (pivot_hint && free_words != 4'd0) begin
              fetch_req_valid <= 1'b1;
              in_flight <= free_words;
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
          if (free_words != 4'd0) begin
            fetch_req_valid <= 1'b1;
            in_flight <= free_words;
            state <= FETCHING;
          end
        end
        FETCHING: begin
          if (fetch_rsp_valid && fetch_rsp_last) begin
            in_flight <= 4'd0;
            state <= NEXT;
          end else begin
            if (!fetch_req_valid && free_words != 4'd0) begin
              fetch_crd <= 1'b1;
            end
            in_flight <= in_flight - {3'd0, fetch_rsp_valid} + {3'd0, !fetch_req_valid && free_words != 4'd0};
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
                  || (state == FETCHING && fetch_rsp_valid && fetch_rsp_last);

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

  // PIVOT BUFFER WRITES
  always_comb begin
    push = 1'b0;
    push_data = fetch_rsp_data;
    push_keep = fetch_rsp_keep;
    push_first = fetch_rsp_first;
    push_last = fetch_rsp_last;
    push_fetched = 1'b1;
    if (state == FETCHING) begin
      push = fetch_rsp_valid;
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

  // FETCH LATENCY, ONE COUNTER FOR EACH OF FOUR SLOTS IN FLIGHT
  logic [3:0][7:0] counter;
  logic [3:0][1:0] counter_bank;
  logic            request_now;

  assign request_now = (state == FETCH || (state == NEXT && pivot_hint && slot != pivot_count
                        && {1'b0, slot} <= merge_started + 8'd1)) && free_words != 4'd0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (request_now && slot[1:0] == 2'(p)) begin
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
