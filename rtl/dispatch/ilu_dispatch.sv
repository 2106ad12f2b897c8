// Dispatch partition: row input and checks, row queue, finished-row map, reciprocals and factor output.
module ilu_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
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

endmodule
