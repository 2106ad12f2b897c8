// Read-port use of each factored row, bound into every lane for the workload's port figures.
module ilu_lane_port_probe (
  input logic       clk,
  input logic       reset_n,
  input logic       factoring,
  input logic       factor_start,
  input logic       factor_done,
  input logic       factor_buffer,
  input logic [6:0] pivots,
  input logic [9:0] row,
  input logic       stream_issue,
  input logic       schedule_issue,
  input logic       schedule_buffer
);

  int cycles;
  int stream_reads;
  int schedule_reads;

  always_ff @(posedge clk) begin
    if (!reset_n || factor_start) begin
      cycles <= 0;
      stream_reads <= 0;
      schedule_reads <= 0;
    end else if (factoring) begin
      cycles <= cycles + 1;
      stream_reads <= stream_reads + int'(stream_issue);
      schedule_reads <= schedule_reads + int'(schedule_issue && schedule_buffer == factor_buffer);
    end
    if (reset_n && factor_done) begin
      $display("PORT row %0d pivots %0d cycles %0d stream %0d schedule %0d",
               row, pivots, cycles + 1, stream_reads + int'(stream_issue),
               schedule_reads + int'(schedule_issue && schedule_buffer == factor_buffer));
    end
  end

endmodule

bind ilu_lane ilu_lane_port_probe u_port_probe (
  .clk            (clk),
  .reset_n        (reset_n),
  .factoring      (factoring),
  .factor_start   (factor_start),
  .factor_done    (factor_done),
  .factor_buffer  (factor_buffer),
  .pivots         (pivots),
  .row            (buffer_index[factor_buffer]),
  .stream_issue   (stream_request && stream_grant),
  .schedule_issue (sched_read_request && sched_read_grant),
  .schedule_buffer(schedule_buffer)
);
