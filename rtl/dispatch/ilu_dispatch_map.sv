// Finished-row map: one bit per row of the block, set by broadcast headers and read by the lanes.
module ilu_dispatch_map (
  input  logic        clk,
  input  logic        reset_n,

  // PIVOT CHECKS, INDEXED BY LANE
  input  logic [3:0]  check_valid,
  input  logic [39:0] check_row,
  output logic [3:0]  check_rsp_valid,
  output logic [3:0]  check_rsp_done,

  // UPDATES
  input  logic        set_valid,
  input  logic [9:0]  set_row,
  input  logic        clear,

  // HINT READ
  input  logic [9:0]  hint_row,
  output logic        hint_done
);

  logic [1023:0] done_q;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      done_q <= '0;
    end else if (set_valid) begin
      done_q[set_row] <= 1'b1;
    end
  end

  assign hint_done = done_q[hint_row];

  // CHECK PORTS
  logic [3:0] request_valid_q;
  logic [9:0] request_row_q [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= '0;
      check_rsp_valid <= '0;
    end else begin
      request_valid_q <= check_valid;
      check_rsp_valid <= request_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      request_row_q[l] <= check_row[10*l +: 10];
      check_rsp_done[l] <= done_q[request_row_q[l]];
    end
  end

endmodule
