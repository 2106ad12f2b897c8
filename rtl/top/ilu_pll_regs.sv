// PLL enable and divider, held on the reference clock and written only from the ring.
module ilu_pll_regs (
  input  logic       clk,
  input  logic       rst_n,

  // RING CROSSING
  input  logic       req,
  input  logic       write,
  input  logic [6:0] wdata,               // enable, divider
  output logic       ack,
  output logic       aborted,             // with ack: not carried out, rst_n cut it
  output logic [6:0] rdata,

  // PLL CONTROLS
  output logic       pll_enable,
  output logic [5:0] pll_div
);

  logic fire;

  ilu_handshake_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .req    (req),
    .fire   (fire),
    .ack    (ack),
    .aborted(aborted)
  );

  // Reset to a running clock, so that leaving shift with rst_n always restarts core_clk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_enable <= 1'b1;
      pll_div <= 6'd8;
    end else if (fire && write) begin
      pll_enable <= wdata[6];
      pll_div <= wdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      rdata <= {pll_enable, pll_div};
    end
  end

endmodule
