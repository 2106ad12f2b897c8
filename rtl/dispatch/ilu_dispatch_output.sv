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
  output logic [1:0]   blocks_ended,

  // STATUS
  output logic         stat_out_beat,
  output logic         stat_out_row
);

  localparam int DEPTH = 7;         // the output register holds the eighth beat
  localparam int USER_W = 16;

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
      rows_done_q <= '0;
    end else begin
      total_write_q <= total_write_q ^ block_end_valid;
      total_read_q <= total_read_q ^ clear;
      blocks_q <= blocks_q + 2'(block_end_valid) - 2'(clear);
      rows_done_q <= clear ? 11'd0 : rows_done_q + 11'(beat_valid_q && beat_last_q);
    end
  end

  // ROW FLAGS
  logic        restart_q;
  logic [9:0]  row_q;
  logic        mark_q;
  logic [3:0]  code_q;
  logic        row_restart_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_q <= 1'b1;
    end else if (header) begin
      restart_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      row_q <= beat_data_q[H_ROW_LSB +: 10];
      mark_q <= beat_data_q[H_MARK];
      code_q <= beat_data_q[H_CODE_LSB +: 4];
      row_restart_q <= restart_q;
    end
  end

  // OUTPUT BUFFER
  logic [127:0]      buffer_data_q [DEPTH];
  logic [1:0]        buffer_keep_q [DEPTH];
  logic              buffer_last_q [DEPTH];
  logic [USER_W-1:0] buffer_user_q [DEPTH];
  logic [2:0]        buffer_write_q;
  logic [2:0]        buffer_read_q;
  logic [2:0]        buffer_count_q;
  logic              transfer;
  logic              load;
  logic [127:0]      head_data;
  logic [1:0]        head_keep;
  logic              head_last;
  logic [USER_W-1:0] head_user;

  // Seven entries leave one pointer value unused, which reads as zero.
  always_comb begin
    head_data = '0;
    head_keep = '0;
    head_last = 1'b0;
    head_user = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (buffer_read_q == 3'(e)) begin
        head_data = buffer_data_q[e];
        head_keep = buffer_keep_q[e];
        head_last = buffer_last_q[e];
        head_user = buffer_user_q[e];
      end
    end
  end

  assign transfer = m_axis_tvalid && m_axis_tready;
  assign load = buffer_count_q != '0 && (!m_axis_tvalid || transfer);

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
    if (beat) begin
      buffer_data_q[buffer_write_q] <= {beat_keep_q[1] ? beat_data_q[127:64] : 64'd0, beat_data_q[63:0]};
      buffer_keep_q[buffer_write_q] <= beat_keep_q;
      buffer_last_q[buffer_write_q] <= beat_last_q;
      buffer_user_q[buffer_write_q] <= {code_q, row_restart_q, mark_q, row_q};
    end
  end

  // OUTPUT REGISTER
  logic [1:0]        out_keep_q;
  logic [USER_W-1:0] out_user_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= head_last;
    end else if (transfer) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= head_data;
      out_keep_q <= head_keep;
      out_user_q <= head_user;
    end
  end

  assign m_axis_tkeep = {{8{out_keep_q[1]}}, {8{out_keep_q[0]}}};
  assign m_axis_tuser = out_user_q;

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
    end else begin
      credits_q <= credits - 4'(credits != '0);
      bcast_crd <= credits != '0;
    end
  end

  // A beat taken at the clock edge that starts a core reset is still counted,
  // so the status pulses have no reset.
  always_ff @(posedge clk) begin
    stat_out_beat <= transfer;
    stat_out_row <= transfer && m_axis_tlast;
  end

endmodule
