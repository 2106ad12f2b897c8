// Dispatch partition: row input and checks, row queue, finished-row map, reciprocals and factor output.
module ilu_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  // CONFIGURATION
  input  logic         cfg_in_block,       // input was inside a block when the core reset came

  // ROW INPUT
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // FACTOR OUTPUT
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,

  // ROW LOAD, ONE PORT A LANE
  output logic         row0_valid,
  output logic [63:0]  row0_data,
  output logic [9:0]   row0_index,
  output logic         row0_block,
  output logic         row0_first,
  output logic         row0_trailer,
  output logic         row0_hint,
  input  logic         row0_done,
  output logic         row0_clear,
  output logic         row1_valid,
  output logic [63:0]  row1_data,
  output logic [9:0]   row1_index,
  output logic         row1_block,
  output logic         row1_first,
  output logic         row1_trailer,
  output logic         row1_hint,
  input  logic         row1_done,
  output logic         row1_clear,
  output logic         row2_valid,
  output logic [63:0]  row2_data,
  output logic [9:0]   row2_index,
  output logic         row2_block,
  output logic         row2_first,
  output logic         row2_trailer,
  output logic         row2_hint,
  input  logic         row2_done,
  output logic         row2_clear,
  output logic         row3_valid,
  output logic [63:0]  row3_data,
  output logic [9:0]   row3_index,
  output logic         row3_block,
  output logic         row3_first,
  output logic         row3_trailer,
  output logic         row3_hint,
  input  logic         row3_done,
  output logic         row3_clear,

  // PIVOT CHECKS, ONE PORT A LANE
  input  logic         chk0_req_valid,
  input  logic [9:0]   chk0_req_row,
  output logic         chk0_rsp_valid,
  output logic         chk0_rsp_done,
  input  logic         chk1_req_valid,
  input  logic [9:0]   chk1_req_row,
  output logic         chk1_rsp_valid,
  output logic         chk1_rsp_done,
  input  logic         chk2_req_valid,
  input  logic [9:0]   chk2_req_row,
  output logic         chk2_rsp_valid,
  output logic         chk2_rsp_done,
  input  logic         chk3_req_valid,
  input  logic [9:0]   chk3_req_row,
  output logic         chk3_rsp_valid,
  output logic         chk3_rsp_done,

  // BROADCAST
  input  logic         bcast_valid,
  input  logic [127:0] bcast_data,
  input  logic [1:0]   bcast_keep,
  input  logic         bcast_first,
  input  logic         bcast_last,
  output logic         bcast_crd,          // pulse: one output buffer word freed

  // RECIPROCAL, INDEXED BY LANE
  input  logic [3:0]   diag_valid,
  input  logic [39:0]  diag_row,
  input  logic [127:0] diag_value,
  output logic [3:0]   recip_valid,
  output logic [31:0]  recip_value,
  output logic         recip_bad,

  // STATUS
  output logic         stat_in_beat,       // pulse: an input beat was taken
  output logic         stat_out_beat,      // pulse: an output beat was taken
  output logic         stat_out_row,       // pulse: an output row ended
  output logic         stat_dropped,       // pulse: an input beat was dropped after a core reset
  output logic         stat_error_valid,   // pulse: a row failed a check
  output logic [3:0]   stat_error_code,
  output logic [9:0]   stat_error_row
);

  logic reset_n;

  ilu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(reset_n)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // ROW INPUT
  logic        queue_write_valid;
  logic [63:0] queue_write_data;
  logic        queue_write_ready;
  logic        input_error_valid;
  logic [3:0]  input_error_code;
  logic [9:0]  input_error_row;
  logic        input_error_taken;

  ilu_dispatch_input u_input (
    .clk          (clk),
    .reset_n      (reset_n),
    .cfg_in_block (cfg_in_block),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .queue_valid  (queue_write_valid),
    .queue_data   (queue_write_data),
    .queue_ready  (queue_write_ready),
    .error_valid  (input_error_valid),
    .error_code   (input_error_code),
    .error_row    (input_error_row),
    .error_taken  (input_error_taken),
    .stat_in_beat (stat_in_beat),
    .stat_dropped (stat_dropped)
  );

  // ROW QUEUE
  logic        queue_head_valid;
  logic [62:0] queue_head_data;
  logic        queue_head_pop;

  ilu_dispatch_queue u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .write_valid(queue_write_valid),
    .write_data (queue_write_data),
    .write_ready(queue_write_ready),
    .head_valid (queue_head_valid),
    .head_data  (queue_head_data),
    .head_pop   (queue_head_pop)
  );

  // ROW SENDER
  logic [1:0]  blocks_ended;
  logic        clear;
  logic        block_end_valid;
  logic [10:0] block_end_rows;
  logic [9:0]  hint_column;
  logic        hint_done;
  logic [63:0] row_data [4];
  logic [9:0]  row_index [4];

  ilu_dispatch_sender u_sender (
    .clk            (clk),
    .reset_n        (reset_n),
    .head_valid     (queue_head_valid),
    .head_data      (queue_head_data),
    .head_pop       (queue_head_pop),
    .blocks_ended   (blocks_ended),
    .clear          (clear),
    .block_end_valid(block_end_valid),
    .block_end_rows (block_end_rows),
    .hint_column    (hint_column),
    .hint_done      (hint_done),
    .row_valid      ({row3_valid, row2_valid, row1_valid, row0_valid}),
    .row_data       (row_data),
    .row_index      (row_index),
    .row_block      ({row3_block, row2_block, row1_block, row0_block}),
    .row_first      ({row3_first, row2_first, row1_first, row0_first}),
    .row_trailer    ({row3_trailer, row2_trailer, row1_trailer, row0_trailer}),
    .row_hint       ({row3_hint, row2_hint, row1_hint, row0_hint}),
    .row_done       ({row3_done, row2_done, row1_done, row0_done}),
    .row_clear      ({row3_clear, row2_clear, row1_clear, row0_clear})
  );

  assign row0_data = row_data[0];
  assign row1_data = row_data[1];
  assign row2_data = row_data[2];
  assign row3_data = row_data[3];
  assign row0_index = row_index[0];
  assign row1_index = row_index[1];
  assign row2_index = row_index[2];
  assign row3_index = row_index[3];

  // FINISHED-ROW MAP
  logic       map_set_valid;
  logic [9:0] map_set_row;

  ilu_dispatch_map u_map (
    .clk            (clk),
    .reset_n        (reset_n),
    .check_valid    ({chk3_req_valid, chk2_req_valid, chk1_req_valid, chk0_req_valid}),
    .check_row      ({chk3_req_row, chk2_req_row, chk1_req_row, chk0_req_row}),
    .check_rsp_valid({chk3_rsp_valid, chk2_rsp_valid, chk1_rsp_valid, chk0_rsp_valid}),
    .check_rsp_done ({chk3_rsp_done, chk2_rsp_done, chk1_rsp_done, chk0_rsp_done}),
    .set_valid      (map_set_valid),
    .set_row        (map_set_row),
    .clear          (clear),
    .hint_row       (hint_column),
    .hint_done      (hint_done)
  );

  // RECIPROCAL
  logic       recip_error_valid;
  logic [9:0] recip_error_row;

  ilu_dispatch_recip u_recip (
    .clk        (clk),
    .reset_n    (reset_n),
    .diag_valid (diag_valid),
    .diag_row   (diag_row),
    .diag_value (diag_value),
    .recip_valid(recip_valid),
    .recip_value(recip_value),
    .recip_bad  (recip_bad),
    .error_valid(recip_error_valid),
    .error_row  (recip_error_row)
  );

  // FACTOR OUTPUT
  ilu_dispatch_output u_output (
    .clk            (clk),
    .reset_n        (reset_n),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_keep     (bcast_keep),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_crd      (bcast_crd),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .map_set_valid  (map_set_valid),
    .map_set_row    (map_set_row),
    .clear          (clear),
    .block_end_valid(block_end_valid),
    .block_end_rows (block_end_rows),
    .blocks_ended   (blocks_ended),
    .stat_out_beat  (stat_out_beat),
    .stat_out_row   (stat_out_row)
  );

  // ERROR EVENTS
  // A bad diagonal leaves the reciprocal pipeline without a stall, so it goes first
  // and a row check waits.
  assign input_error_taken = input_error_valid && !recip_error_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_error_valid <= 1'b0;
    end else begin
      stat_error_valid <= recip_error_valid || input_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_error_code <= recip_error_valid ? ilu_pkg::ERR_DIAG : input_error_code;
    stat_error_row <= recip_error_valid ? recip_error_row : input_error_row;
  end

endmodule
