// Row input: frames rows from the stream, checks them and writes entries and trailers to the row queue.
module ilu_dispatch_input
  import ilu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         cfg_in_block,

  // STREAM
  input  logic [127:0] s_axis_tdata,
  // Each half of tkeep is all ones or all zeros, so one bit of each is read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axis_tkeep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // ROW QUEUE
  output logic         queue_valid,
  output logic [63:0]  queue_data,
  input  logic         queue_ready,

  // FAILED CHECKS
  output logic         error_valid,
  output logic [3:0]   error_code,
  output logic [9:0]   error_row,
  input  logic         error_taken,

  // STATUS
  output logic         stat_in_beat,
  output logic         stat_dropped
);

  // BEAT BUFFER
  // Two beats, so that s_axis_tready can come from a register. A slot takes the
  // port's data whenever it is the write slot, and only its valid bit needs tvalid.
  logic [127:0] beat_data_q [2];
  logic [1:0]   beat_keep_q [2];
  logic         beat_last_q [2];
  logic         write_slot_q;
  logic         read_slot_q;
  logic [1:0]   beat_count_q;
  logic         accept;
  logic         pop;
  logic [1:0]   beat_count_next;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign beat_count_next = beat_count_q + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      beat_data_q[write_slot_q] <= s_axis_tdata;
      beat_keep_q[write_slot_q] <= {s_axis_tkeep[8], s_axis_tkeep[0]};
      beat_last_q[write_slot_q] <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      beat_count_q <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      write_slot_q <= write_slot_q ^ accept;
      read_slot_q <= read_slot_q ^ pop;
      beat_count_q <= beat_count_next;
      s_axis_tready <= beat_count_next != 2'd2;
    end
  end

  // The input status pulses have no reset, so that a beat taken at a reset's first
  // edge still counts. That beat is discarded and counted as dropped one cycle later,
  // because a dropped beat can leave the buffer at the same edge.
  logic edge_beat_q;

  always_ff @(posedge clk) begin
    stat_in_beat <= accept;
    edge_beat_q <= accept && !reset_n;
  end

  // ENTRY SELECT
  // Entry 1 after an end of row in entry 0 is not part of any row and is ignored.
  logic [127:0] head_data;
  logic         head_valid;
  logic         head_last;
  logic         keep_first;
  logic         keep_second;
  logic         second_q;
  logic         use_second;
  logic         has_entry;
  logic         beat_done;
  logic [63:0]  entry;
  logic         at_tlast;

  assign head_data = beat_data_q[read_slot_q];
  assign head_valid = beat_count_q != '0;
  assign head_last = beat_last_q[read_slot_q];
  assign keep_first = beat_keep_q[read_slot_q][0];
  assign keep_second = beat_keep_q[read_slot_q][1] && !(keep_first && head_data[E_EOR]);
  assign use_second = second_q || !keep_first;
  assign has_entry = keep_first || keep_second;
  assign beat_done = second_q || !keep_first || !keep_second;
  assign entry = use_second ? head_data[127:64] : head_data[63:0];
  assign at_tlast = head_last && beat_done;

  // ROW STATE
  logic        drop_q;             // dropping up to tlast after a core reset
  logic        trailer_q;          // the row has ended and its trailer is next
  logic        open_q;
  logic [9:0]  row_q;
  logic        full_q;             // 1,024 rows taken in this block
  logic        skip_q;             // the open row is past the 1,024th
  logic        has_rows_q;
  logic        end_sent_q;         // the block end went out with row 1,023
  logic        block_ends_q;       // tlast ended the open row
  logic [7:0]  count_q;
  logic [15:0] previous_column_q;
  logic        order_q;
  logic        column_q;
  logic        length_q;
  logic        diagonal_q;
  logic [6:0]  slot_q;
  logic [7:0]  upper_q;
  logic        framing_q;
  logic [10:0] stripe_q [4];

  // ENTRY CHECKS
  logic        first;
  logic        skip;
  logic [7:0]  count;
  logic [15:0] column;
  logic        keep;
  logic        is_diagonal;
  logic        is_upper;
  logic        ends;
  logic        write_free;
  logic        step;
  logic        close;

  assign first = !open_q;
  assign skip = first ? full_q : skip_q;
  assign count = first ? 8'd0 : count_q;
  assign column = entry[E_COL_MSB:E_COL_LSB];
  assign keep = !skip && !count[7];
  assign is_diagonal = column == {6'd0, row_q};
  assign is_upper = column > {6'd0, row_q};
  assign ends = entry[E_EOR] || at_tlast;

  assign write_free = !queue_valid || queue_ready;
  assign step = head_valid && !drop_q && !trailer_q && write_free;
  assign close = trailer_q && write_free && (!error_valid || error_taken);
  assign pop = head_valid && (drop_q || (step && beat_done));

  // TRAILER
  logic [1:0]  stripe;
  logic [10:0] stripe_sum;
  logic        overflow;
  logic [3:0]  code;
  logic        block_end;

  assign stripe = row_q[1:0];
  assign stripe_sum = stripe_q[stripe] + 11'(upper_q) + 11'd1;
  assign overflow = stripe_sum > 11'd1024;
  assign block_end = block_ends_q || row_q == 10'd1023;

  always_comb begin
    if (order_q) begin
      code = ERR_ORDER;
    end else if (column_q) begin
      code = ERR_COLUMN;
    end else if (length_q) begin
      code = ERR_LENGTH;
    end else if (!diagonal_q) begin
      code = ERR_NO_DIAG;
    end else if (framing_q) begin
      code = ERR_FRAMING;
    end else if (overflow) begin
      code = ERR_STRIPE;
    end else begin
      code = ERR_NONE;
    end
  end

  // A marker closes a block whose last row ended before the beat with tlast.
  logic marker;
  assign marker = step && !has_entry && at_tlast && !open_q && has_rows_q && !end_sent_q;

  // QUEUE WRITE
  // Bit 63 of a queued word is always zero.
  logic [62:0] queue_data_q;

  assign queue_data = {1'b0, queue_data_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= 1'b0;
    end else if (write_free) begin
      queue_valid <= (step && has_entry && keep) || marker || (close && !skip_q);
    end
  end

  always_ff @(posedge clk) begin
    if (write_free) begin
      if (close) begin
        queue_data_q <= '0;
        queue_data_q[Q_ROW_LSB +: 10] <= row_q;
        queue_data_q[Q_BLOCK_END] <= block_end;
        queue_data_q[Q_TRAILER] <= 1'b1;
        queue_data_q[T_DIAG_LSB +: 7] <= slot_q;
        queue_data_q[T_COUNT_LSB +: 8] <= count_q;
        queue_data_q[T_UPPER_LSB +: 8] <= upper_q;
        queue_data_q[T_CODE_LSB +: 4] <= code;
      end else if (marker) begin
        queue_data_q <= '0;
        queue_data_q[Q_ROW_LSB +: 10] <= row_q - 10'd1;
        queue_data_q[Q_BLOCK_END] <= 1'b1;
        queue_data_q[Q_MARKER] <= 1'b1;
      end else begin
        queue_data_q <= {row_q, first, 3'b000, entry[E_EOR:0]};
      end
    end
  end

  // ROW FRAMING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_q <= cfg_in_block;
      second_q <= 1'b0;
      trailer_q <= 1'b0;
      open_q <= 1'b0;
      row_q <= '0;
      full_q <= 1'b0;
      has_rows_q <= 1'b0;
      end_sent_q <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        stripe_q[s] <= '0;
      end
    end else begin
      if (drop_q && head_valid && head_last) begin
        drop_q <= 1'b0;
      end

      if (step) begin
        second_q <= !beat_done;
        if (has_entry) begin
          open_q <= !ends;
          trailer_q <= ends;
        end else if (at_tlast && open_q) begin
          open_q <= 1'b0;
          trailer_q <= 1'b1;
        end else if (at_tlast) begin
          row_q <= '0;
          full_q <= 1'b0;
          has_rows_q <= 1'b0;
          end_sent_q <= 1'b0;
          for (int s = 0; s < 4; s++) begin
            stripe_q[s] <= '0;
          end
        end
      end

      if (close) begin
        trailer_q <= 1'b0;
        if (block_ends_q) begin
          row_q <= '0;
          full_q <= 1'b0;
          has_rows_q <= 1'b0;
          end_sent_q <= 1'b0;
          for (int s = 0; s < 4; s++) begin
            stripe_q[s] <= '0;
          end
        end else begin
          row_q <= row_q + 10'd1;
          full_q <= full_q || row_q == 10'd1023;
          has_rows_q <= has_rows_q || !skip_q;
          end_sent_q <= end_sent_q || (!skip_q && row_q == 10'd1023);
          if (!skip_q && code == ERR_NONE) begin
            stripe_q[stripe] <= stripe_sum;
          end
        end
      end
    end
  end

  // Row checks are pure data, restarted by the first entry of each row.
  always_ff @(posedge clk) begin
    if (step && has_entry) begin
      skip_q <= skip;
      count_q <= count + 8'(keep);
      previous_column_q <= column;
      order_q <= (!first && order_q) || (!first && column <= previous_column_q);
      column_q <= (!first && column_q) || column[15:10] != '0;
      length_q <= (!first && length_q) || count[7];
      diagonal_q <= (!first && diagonal_q) || (keep && is_diagonal);
      upper_q <= (first ? 8'd0 : upper_q) + 8'(keep && is_upper);
      framing_q <= at_tlast && !entry[E_EOR];
      block_ends_q <= at_tlast;
      if (first) begin
        slot_q <= '0;
      end
      if (keep && is_diagonal) begin
        slot_q <= count[6:0];
      end
    end else if (step && at_tlast && open_q) begin
      framing_q <= 1'b1;
      block_ends_q <= 1'b1;
    end
  end

  // FAILED CHECKS
  // Rows past the 1,024th report code 5 with their index modulo 1,024.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else if (close && (skip_q || code != ERR_NONE)) begin
      error_valid <= 1'b1;
    end else if (error_taken) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      error_code <= skip_q ? ERR_ROWS : code;
      error_row <= row_q;
    end
  end

  always_ff @(posedge clk) begin
    stat_dropped <= (drop_q && head_valid) || edge_beat_q;
  end

endmodule
