// Lane partition: factors rows i with i mod 4 equal to its lane number and keeps them as pivots.
module ilu_lane #(
  parameter int MERGE_WIDTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  // CONFIGURATION
  input  logic [1:0]   cfg_lane_id,        // static, tied at the top

  // ROW LOAD
  input  logic         row_valid,
  input  logic [63:0]  row_data,           // entry, or the trailer when row_trailer is 1
  input  logic [9:0]   row_index,
  input  logic         row_block,          // block parity
  input  logic         row_first,
  input  logic         row_trailer,
  input  logic         row_hint,           // map bit of the entry's column, lower entries only
  output logic         row_done,           // pulse: a working-row buffer became free
  input  logic         row_clear,          // pulse: the current block has ended

  // PIVOT CHECK
  output logic         chk_req_valid,
  output logic [9:0]   chk_req_row,
  input  logic         chk_rsp_valid,
  input  logic         chk_rsp_done,

  // FETCH, REQUESTER SIDE
  output logic         fetch_req_valid,
  output logic [9:0]   fetch_req_row,
  output logic [3:0]   fetch_req_credit,
  input  logic         fetch_rsp_valid,
  input  logic [127:0] fetch_rsp_data,
  input  logic [1:0]   fetch_rsp_keep,
  input  logic         fetch_rsp_first,
  input  logic         fetch_rsp_last,
  output logic         fetch_crd,

  // FETCH, OWNER SIDE
  input  logic         bank_req_valid,
  input  logic [9:0]   bank_req_row,
  input  logic [3:0]   bank_req_credit,
  output logic         bank_rsp_valid,
  output logic [127:0] bank_rsp_data,
  output logic [1:0]   bank_rsp_keep,
  output logic         bank_rsp_first,
  output logic         bank_rsp_last,
  input  logic         bank_crd,

  // FINISHED ROW
  output logic         fin_req,
  input  logic         fin_gnt,
  input  logic         fin_crd,
  output logic         fin_valid,
  output logic [127:0] fin_data,
  output logic [1:0]   fin_keep,
  output logic         fin_first,
  output logic         fin_last,

  // BROADCAST
  input  logic         bcast_valid,
  input  logic [127:0] bcast_data,
  input  logic [1:0]   bcast_keep,
  input  logic         bcast_first,
  input  logic         bcast_last,

  // RECIPROCAL
  output logic         diag_valid,
  output logic [9:0]   diag_row,
  output logic [31:0]  diag_value,
  input  logic         recip_valid,
  input  logic [31:0]  recip_value,
  input  logic         recip_bad,

  // STATUS
  output logic         stat_update,
  output logic         stat_fetch_valid,
  output logic [1:0]   stat_fetch_bank,
  output logic [7:0]   stat_fetch_cycles
);

endmodule
