// Factor output: broadcast rows into the output buffer and onto the stream, and the end of each block.
module ilu_dispatch_output
  import ilu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // BROADCAST
  input  logic         bcast_valid,
  input  logic [127:0] bcast_data,
  input  logic [1:0]   bcast_keep,
  input  logic         bcast_first,
  input  logic         bcast_last,
  output logic         bcast_crd,

  // STREAM
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,

  // MAP
  output logic         map_set_valid,
  output logic [9:0]   map_set_row,
  output logic         clear,

  // BLOCK ACCOUNTING
  input  logic         block_end_valid,
  input  logic [10:0]  block_end_rows,
  input  logic [10:0]  rows_started,
  output logic [1:0]   blocks_ended,

  // STATUS
  output logic         stat_out_beat,
  output logic         stat_out_row
);

  localparam int DEPTH = 7;         // the output register holds the eighth beat
  localparam int USER_W = 13;
  localparam int USER_END = 12;

  // BROADCAST REGISTER
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic [1:0]   beat_keep_q;
  logic         beat_first_q;
  logic         beat_last_q;
  logic         header;
  logic         beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= bcast_data;
    beat_keep_q <= bcast_keep;
    beat_first_q <= bcast_first;
    beat_last_q <= bcast_last;
  end

  assign header = beat_valid_q && beat_first_q;
  assign beat = beat_valid_q && !beat_first_q;
  assign map_set_valid = header;
  assign map_set_row = beat_data_q[H_ROW_LSB +: 10];

  // BLOCK ROW COUNTS
  // Row counts of the blocks whose end has left the queue: the one in the map, and
  // at most one behind it.
  logic [10:0] total_q [2];
  logic        total_write_q;
  logic        total_read_q;
  logic [1:0]  blocks_q;
  logic        known;
  logic [10:0] total;
  logic [10:0] headers_q;
  logic [10:0] rows_done_q;

  assign known = blocks_q != 2'd0;
  assign total = total_q[total_read_q];
  assign clear = known && rows_done_q == total;
  assign blocks_ended = blocks_q;

  always_ff @(posedge clk) begin
    if (block_end_valid) begin
      total_q[total_write_q] <= block_end_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_write_q <= 1'b0;
      total_read_q <= 1'b0;
      blocks_q <= '0;
      headers_q <= '0;
      rows_done_q <= '0;
    end else begin
      total_write_q <= total_write_q ^ block_end_valid;
      total_read_q <= total_read_q ^ clear;
      blocks_q <= blocks_q + 2'(block_end_valid) - 2'(clear);
      headers_q <= clear ? 11'd0 : headers_q + 11'(header);
      rows_done_q <= clear ? 11'd0 : rows_done_q + 11'(beat_valid_q && beat_last_q);
    end
  end

  // ROW FLAGS
  // Whether a row is the last of its block to leave is decided at its header when
  // the block's row count is known. Otherwise, when every row started so far has
  // been seen, the row stays pending until the queue shows either another row of
  // the block or its end, and its beats wait in the buffer.
  logic [10:0] headers_next;
  logic        header_last;
  logic        header_pending;
  logic        pending_q;
  logic        last_q;
  logic        restart_q;
  logic [9:0]  row_q;
  logic        mark_q;
  logic        row_restart_q;
  logic        resolve;
  logic        resolve_last;

  assign headers_next = headers_q + 11'd1;
  assign header_last = known && headers_next == total;
  assign header_pending = !known && headers_next == rows_started;
  assign resolve = pending_q && (known || rows_started != headers_q);
  assign resolve_last = known && headers_q == total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
      last_q <= 1'b0;
      restart_q <= 1'b1;
    end else if (header) begin
      pending_q <= header_pending;
      last_q <= header_last;
      restart_q <= 1'b0;
    end else if (resolve) begin
      pending_q <= 1'b0;
      last_q <= resolve_last;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      row_q <= beat_data_q[H_ROW_LSB +: 10];
      mark_q <= beat_data_q[H_MARK];
      row_restart_q <= restart_q;
    end
  end

  // OUTPUT BUFFER
  logic [127:0]      buffer_data_q [DEPTH];
  logic [1:0]        buffer_keep_q [DEPTH];
  logic              buffer_last_q [DEPTH];
  logic [USER_W-1:0] buffer_user_q [DEPTH];
  logic              buffer_pending_q [DEPTH];
  logic [2:0]        buffer_write_q;
  logic [2:0]        buffer_read_q;
  logic [2:0]        buffer_count_q;
  logic              out_pending_q;      // the output register holds a beat whose block-end flag is not yet known
  logic              transfer;
  logic              load;
  logic              head_pending;
  logic              head_end;
  logic [127:0]      head_data;
  logic [1:0]        head_keep;
  logic              head_last;
  logic [USER_W-1:0] head_user;
  logic              head_marked_pending;

  // Seven entries leave one pointer value unused, which reads as zero.
  always_comb begin
    head_data = '0;
    head_keep = '0;
    head_last = 1'b0;
    head_user = '0;
    head_marked_pending = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (buffer_read_q == 3'(e)) begin
        head_data = buffer_data_q[e];
        head_keep = buffer_keep_q[e];
        head_last = buffer_last_q[e];
        head_user = buffer_user_q[e];
        head_marked_pending = buffer_pending_q[e];
      end
    end
  end

  assign transfer = m_axis_tvalid && m_axis_tready;
  assign load = buffer_count_q != '0 && (!(m_axis_tvalid || out_pending_q) || transfer);
  assign head_pending = head_marked_pending && !resolve;
  assign head_end = head_user[USER_END] || (head_marked_pending && resolve && resolve_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
    end else begin
      if (beat) begin
        buffer_write_q <= buffer_write_q == 3'(DEPTH - 1) ? 3'd0 : buffer_write_q + 3'd1;
      end
      if (load) begin
        buffer_read_q <= buffer_read_q == 3'(DEPTH - 1) ? 3'd0 : buffer_read_q + 3'd1;
      end
      buffer_count_q <= buffer_count_q + 3'(beat) - 3'(load);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (resolve) begin
        buffer_pending_q[e] <= 1'b0;
        buffer_user_q[e][USER_END] <= buffer_user_q[e][USER_END] || (buffer_pending_q[e] && resolve_last);
      end
    end
    if (beat) begin
      buffer_data_q[buffer_write_q] <= {beat_keep_q[1] ? beat_data_q[127:64] : 64'd0, beat_data_q[63:0]};
      buffer_keep_q[buffer_write_q] <= beat_keep_q;
      buffer_last_q[buffer_write_q] <= beat_last_q;
      buffer_user_q[buffer_write_q] <= {last_q || (resolve && resolve_last), row_restart_q, mark_q, row_q};
      buffer_pending_q[buffer_write_q] <= pending_q && !resolve;
    end
  end

  // OUTPUT REGISTER
  logic [1:0]        out_keep_q;
  logic [USER_W-1:0] out_user_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      out_pending_q <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= !head_pending;
      out_pending_q <= head_pending;
    end else if (out_pending_q && resolve) begin
      m_axis_tvalid <= 1'b1;
      out_pending_q <= 1'b0;
    end else if (transfer) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= head_data;
      out_keep_q <= head_keep;
      m_axis_tlast <= head_last;
      out_user_q <= {head_end, head_user[USER_END-1:0]};
    end else if (out_pending_q && resolve) begin
      out_user_q[USER_END] <= resolve_last;
    end
  end

  assign m_axis_tkeep = {{8{out_keep_q[1]}}, {8{out_keep_q[0]}}};
  assign m_axis_tuser = {3'd0, out_user_q};

  // CREDITS AND STATUS
  // A header and an output beat can free two words in one cycle, and the second
  // credit then goes out in a later cycle.
  logic [3:0] credits_q;
  logic [3:0] credits;

  assign credits = credits_q + 4'(header) + 4'(transfer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= '0;
      bcast_crd <= 1'b0;
      stat_out_beat <= 1'b0;
      stat_out_row <= 1'b0;
    end else begin
      credits_q <= credits - 4'(credits != '0);
      bcast_crd <= credits != '0;
      stat_out_beat <= transfer;
      stat_out_row <= transfer && m_axis_tlast;
    end
  end

endmodule
