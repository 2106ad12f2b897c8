// Pivot hub: the fetch crossbar between lanes and banks, and the broadcast arbiter.
module ilu_hub (
  input  logic         clk,
  input  logic         rst_n,

  // REQUESTERS, INDEXED BY LANE
  input  logic [3:0]   fetch_req_valid,
  input  logic [39:0]  fetch_req_row,
  input  logic [15:0]  fetch_req_credit,
  output logic [3:0]   fetch_rsp_valid,
  output logic [511:0] fetch_rsp_data,
  output logic [7:0]   fetch_rsp_keep,
  output logic [3:0]   fetch_rsp_first,
  output logic [3:0]   fetch_rsp_last,
  input  logic [3:0]   fetch_crd,

  // OWNERS, INDEXED BY LANE
  output logic [3:0]   bank_req_valid,
  output logic [39:0]  bank_req_row,
  output logic [15:0]  bank_req_credit,
  input  logic [3:0]   bank_rsp_valid,
  input  logic [511:0] bank_rsp_data,
  input  logic [7:0]   bank_rsp_keep,
  input  logic [3:0]   bank_rsp_first,
  input  logic [3:0]   bank_rsp_last,
  output logic [3:0]   bank_crd,

  // FINISHED ROWS, INDEXED BY LANE
  input  logic [3:0]   fin_req,
  output logic [3:0]   fin_gnt,
  output logic [3:0]   fin_crd,
  input  logic [3:0]   fin_valid,
  input  logic [511:0] fin_data,
  input  logic [7:0]   fin_keep,
  input  logic [3:0]   fin_first,
  input  logic [3:0]   fin_last,

  // BROADCAST TO LANES AND DISPATCH
  output logic         bcast_valid,
  output logic [127:0] bcast_data,
  output logic [1:0]   bcast_keep,
  output logic         bcast_first,
  output logic         bcast_last,
  input  logic         bcast_crd
);

endmodule
