// Request side of a four-phase handshake into another clock domain.
module ilu_handshake_source (
  input  logic clk,
  input  logic rst_n,
  input  logic start,                      // pulse, only while ready
  input  logic cancel,                     // drop the request without an acknowledge
  input  logic ack,                        // from the other domain
  output logic req,
  output logic ready,
  output logic done                        // acknowledge seen, response data valid
);

  logic ack_level;

  // The acknowledge is synchronized without a reset, so that a reset on this side
  // never shows a stale acknowledge as low and lets a new request start too early.
  ilu_sync u_ack_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (ack),
    .q    (ack_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (done || cancel) begin
      req <= 1'b0;
    end
  end

  assign done = req && ack_level;
  assign ready = !req && !ack_level;

endmodule
