// Acknowledge side of a four-phase handshake from another clock domain.
module ilu_handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,                     // act on requests, low while the logic behind is in reset
  input  logic req,                        // from the other domain
  output logic fire,                       // pulse: carry out the request
  output logic ack,
  output logic aborted                     // with ack: the request was not carried out
);

  logic req_level;
  logic armed;                             // request seen low since enable rose
  logic abort;

  // No reset on the synchronizer, so that a request still raised across a reset of
  // this side is seen as a level and never as a new rising edge.
  ilu_sync u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (req),
    .q    (req_level)
  );

  // A request that is high while this side is in reset, or that was never seen low
  // since, was raised before the reset. The other side may have missed a short reset
  // and would wait for it forever, so it is acknowledged as aborted.
  assign fire = enable && armed && req_level && !ack;
  assign abort = !(enable && armed) && req_level && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (!enable) begin
        armed <= 1'b0;
      end else if (!req_level) begin
        armed <= 1'b1;
      end

      if (!req_level) begin
        ack <= 1'b0;
      end else if (fire || abort) begin
        ack <= 1'b1;
        aborted <= abort;
      end
    end
  end

endmodule
