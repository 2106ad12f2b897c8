// Finish of a factored row: directory entry and broadcast once its reciprocal is back.
module ilu_lane_finish (
  input  logic         clk,
  input  logic         reset_n,

  // ROW
  input  logic         start,
  input  logic [9:0]   row_index,
  input  logic [3:0]   row_code,
  input  logic [7:0]   row_upper,
  input  logic [7:0]   row_entries,
  input  logic [6:0]   row_diagonal,
  input  logic         row_marked,           // a pivot that the row used was marked
  input  logic         row_complete,         // every update of the row is written
  output logic         done,

  // WORKING ROW
  output logic         read_enable,
  output logic [6:0]   read_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  read_data,          // end-of-row and spare bits are rebuilt
  /* verilator lint_on UNUSEDSIGNAL */

  // RECIPROCAL OF THE DIAGONAL
  input  logic         recip_ready,
  input  logic [31:0]  recip_value,
  input  logic         recip_bad,

  // DIRECTORY AND BANK
  output logic         directory_write,
  output logic [31:0]  directory_recip,
  output logic         directory_mark,
  output logic         directory_kept,
  output logic         beat_write,
  output logic [127:0] sent_data,
  output logic [1:0]   sent_keep,

  // BROADCAST OUT
  output logic         fin_req,
  input  logic         fin_gnt,
  input  logic         fin_crd,
  output logic         fin_valid,
  output logic [127:0] fin_data,
  output logic [1:0]   fin_keep,
  output logic         fin_first,
  output logic         fin_last
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DIRECTORY,
    SEND
  } state_t;

  state_t      state;
  logic        factored;
  logic        kept;
  logic        marked;
  logic [3:0]  own_code;           // the row's own error code, 0 when marked only through a pivot
  logic [31:0] recip;

  assign factored = row_code == ilu_pkg::ERR_NONE || row_code == ilu_pkg::ERR_STRIPE;
  assign kept = row_code == ilu_pkg::ERR_NONE;
  assign marked = row_code != ilu_pkg::ERR_NONE || row_marked || (factored && recip_bad);
  assign own_code = row_code != ilu_pkg::ERR_NONE ? row_code : (factored && recip_bad ? ilu_pkg::ERR_DIAG : ilu_pkg::ERR_NONE);
  assign recip = kept ? recip_value : ilu_pkg::QNAN;

  // ENTRY READS IN OUTPUT ORDER
  localparam int BEATS = 4;

  logic [7:0] index;
  logic       reading;
  logic       beat_open;
  logic [2:0] beats_used;
  logic       read_issue;
  logic [6:0] entry_slot;

  always_comb begin
    if (!factored) begin
      entry_slot = index[6:0];
    end else if (index <= row_upper) begin
      entry_slot = row_diagonal + index[6:0];
    end else begin
      entry_slot = 7'(index - row_upper - 8'd1);
    end
  end

  logic send;

  assign read_issue = reading && index != row_entries
                   && (index[0] || ({1'b0, beats_used} + {3'd0, beat_open}) < 4'(BEATS) + {3'd0, send});
  assign read_enable = read_issue;
  assign read_slot = entry_slot;

  // BEAT ASSEMBLY
  logic        landing;
  logic        landing_odd;
  logic        landing_last;
  logic [63:0] low_entry;
  logic [63:0] entry;
  logic        beat_push;
  logic [127:0] beat_data;
  logic [1:0]  beat_keep;

  assign entry = {15'd0, landing_last, read_data[47:0]};
  assign beat_push = landing && (landing_odd || landing_last);
  assign beat_data = landing_odd ? {entry, low_entry} : {64'd0, entry};
  assign beat_keep = landing_odd ? 2'b11 : 2'b01;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing <= 1'b0;
    end else begin
      landing <= read_issue;
    end
    landing_odd <= index[0];
    landing_last <= index == row_entries - 8'd1;
    if (landing && !landing_odd) begin
      low_entry <= entry;
    end
  end

  // BEAT QUEUE
  logic [127:0] queue_data [BEATS];
  logic [1:0]   queue_keep [BEATS];
  logic [BEATS-1:0] queue_first;
  logic [BEATS-1:0] queue_last;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic         header_push;

  assign header_push = state == DIRECTORY;

  always_ff @(posedge clk) begin
    if (header_push) begin
      queue_data[queue_write] <= {64'd0, own_code, kept, marked, factored ? row_upper : 8'd0, row_entries, row_index, recip};
      queue_keep[queue_write] <= 2'b00;
      queue_first[queue_write] <= 1'b1;
      queue_last[queue_write] <= 1'b0;
    end else if (beat_push) begin
      queue_data[queue_write] <= beat_data;
      queue_keep[queue_write] <= beat_keep;
      queue_first[queue_write] <= 1'b0;
      queue_last[queue_write] <= landing_last;
    end
  end

  // CREDITS AND SEND
  logic       granted;
  logic [6:0] credits;

  assign send = granted && beats_used != 3'd0 && (credits != 7'd0 || fin_crd);
  assign beat_write = send && !queue_first[queue_read];
  assign sent_data = queue_data[queue_read];
  assign sent_keep = queue_keep[queue_read];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      fin_req <= 1'b0;
      granted <= 1'b0;
      reading <= 1'b0;
      fin_valid <= 1'b0;
      done <= 1'b0;
      beats_used <= 3'd0;
      beat_open <= 1'b0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            fin_req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (row_complete && (recip_ready || !factored)) begin
            state <= DIRECTORY;
          end
        end
        DIRECTORY: begin
          reading <= 1'b1;
          state <= SEND;
        end
        SEND: begin
          if (send && queue_last[queue_read]) begin
            state <= IDLE;
            granted <= 1'b0;
            reading <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (fin_gnt && state != IDLE) begin
        fin_req <= 1'b0;
        granted <= 1'b1;
      end

      // queue pointers and occupancy
      if (header_push || beat_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (send) begin
        queue_read <= queue_read + 2'd1;
      end
      beats_used <= beats_used + {2'd0, header_push || beat_push} - {2'd0, send};
      if (read_issue && !index[0]) begin
        beat_open <= 1'b1;
      end else if (beat_push) begin
        beat_open <= 1'b0;
      end
      fin_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_gnt) begin
      credits <= {6'd0, fin_crd};
    end else begin
      credits <= credits + {6'd0, fin_crd} - {6'd0, send};
    end
    if (state == IDLE) begin
      index <= 8'd0;
    end else if (read_issue) begin
      index <= index + 8'd1;
    end
    if (send) begin
      fin_data <= queue_data[queue_read];
      fin_keep <= queue_keep[queue_read];
      fin_first <= queue_first[queue_read];
      fin_last <= queue_last[queue_read];
    end
  end

  assign directory_write = state == DIRECTORY;
  assign directory_recip = recip;
  assign directory_mark = marked;
  assign directory_kept = kept;

endmodule
