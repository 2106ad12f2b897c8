// Row sender: takes rows from the queue in order and loads row i into lane i mod 4 against credits.
module ilu_dispatch_sender
  import ilu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // ROW QUEUE
  input  logic         head_valid,
  input  logic [62:0]  head_data,
  output logic         head_pop,

  // BLOCK ACCOUNTING
  input  logic [1:0]   blocks_ended,       // blocks whose end has left the queue and that are not cleared
  input  logic         clear,
  output logic         block_end_valid,
  output logic [10:0]  block_end_rows,

  // MAP READ
  output logic [9:0]   hint_column,
  input  logic         hint_done,

  // LANES
  output logic [3:0]   row_valid,
  output logic [63:0]  row_data [4],
  output logic [9:0]   row_index [4],
  output logic [3:0]   row_block,
  output logic [3:0]   row_first,
  output logic [3:0]   row_trailer,
  output logic [3:0]   row_hint,
  input  logic [3:0]   row_done,
  output logic [3:0]   row_clear
);

  // HEAD WORD
  logic       first;
  logic       marker;
  logic       ends_block;
  logic [9:0] row;
  logic [1:0] lane;
  logic [1:0] credit_q [4];
  logic       start_ok;

  assign first = head_data[Q_FIRST];
  assign marker = head_data[Q_MARKER];
  assign ends_block = head_data[Q_BLOCK_END];
  assign row = head_data[Q_ROW_LSB +: 10];
  assign lane = row[1:0];

  // A row two blocks ahead of the map waits for the clear, because the lanes tell
  // blocks apart by parity alone.
  assign start_ok = credit_q[lane] != 2'd0 && blocks_ended != 2'd2;
  assign head_pop = head_valid && (!first || start_ok);

  assign block_end_valid = head_pop && ends_block;
  assign block_end_rows = 11'(row) + 11'd1;

  // CREDITS
  logic [3:0] done_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_q <= '0;
      for (int l = 0; l < 4; l++) begin
        credit_q[l] <= 2'd2;
      end
    end else begin
      done_q <= row_done;
      for (int l = 0; l < 4; l++) begin
        credit_q[l] <= credit_q[l] + 2'(done_q[l]) - 2'(head_pop && first && lane == 2'(l));
      end
    end
  end

  // BLOCK PARITY
  logic        block_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_q <= 1'b0;
    end else if (head_pop && ends_block) begin
      block_q <= !block_q;
    end
  end

  // SEND STAGE
  logic        send_q;
  logic [48:0] send_entry_q;
  logic        send_trailer_q;
  logic        send_first_q;
  logic [9:0]  send_row_q;
  logic        send_block_q;
  logic        current_q;          // the row belongs to the block that the map holds

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_q <= 1'b0;
    end else begin
      send_q <= head_pop && !marker;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      send_entry_q <= head_data[E_EOR:0];
      send_trailer_q <= head_data[Q_TRAILER];
      send_first_q <= first;
      send_row_q <= row;
      send_block_q <= block_q;
      current_q <= blocks_ended == 2'd0;
    end
  end

  // LANE PORTS
  logic [1:0]  send_lane;
  logic [15:0] send_column;
  logic        hint;
  logic [48:0] send_data;

  assign send_lane = send_row_q[1:0];
  assign send_column = send_entry_q[E_COL_MSB:E_COL_LSB];
  assign hint_column = send_column[9:0];
  assign hint = !send_trailer_q && current_q && hint_done && send_column < {6'd0, send_row_q};
  assign send_data = send_trailer_q ? {18'd0, send_entry_q[30:0]} : send_entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= '0;
      row_clear <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        row_valid[l] <= send_q && send_lane == 2'(l);
      end
      row_clear <= {4{clear}};
    end
  end

  // Bits 63:49 of a lane word are always zero.
  logic [48:0] row_data_q [4];

  for (genvar l = 0; l < 4; l++) begin : g_data
    assign row_data[l] = {15'd0, row_data_q[l]};
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (send_q && send_lane == 2'(l)) begin
        row_data_q[l] <= send_data;
        row_index[l] <= send_row_q;
        row_block[l] <= send_block_q;
        row_first[l] <= send_first_q;
        row_trailer[l] <= send_trailer_q;
        row_hint[l] <= hint;
      end
    end
  end

endmodule
