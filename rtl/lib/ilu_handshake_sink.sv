// Acknowledge side of a four-phase handshake from another clock domain.
module ilu_handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,                     // act on requests, low while the logic behind is in reset
  input  logic req,                        // from the other domain
  output logic fire,                       // pulse: carry out the request
  output logic ack
);

  logic req_level;
  logic armed;                             // request seen low since enable rose

  // No reset on the synchronizer, so that a request still raised across a reset of
  // this side is seen as a level and never as a new rising edge.
  ilu_sync u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (req),
    .q    (req_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!enable) begin
        armed <= 1'b0;
      end else if (!req_level) begin
        armed <= 1'b1;
      end

      if (!req_level) begin
        ack <= 1'b0;
      end else if (fire) begin
        ack <= 1'b1;
      end
    end
  end

  assign fire = enable && armed && req_level && !ack;

endmodule
