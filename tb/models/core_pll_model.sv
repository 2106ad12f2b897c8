// Behavioural model of the PLL: output period is the reference period divided by div.
module core_pll (
  input  wire       ref_clk,
  input  wire       bypass,
  input  wire       bypass_clk,
  input  wire       enable,
  input  wire [5:0] div,
  output wire       clk_out,
  output reg        lock
);

  // SAMPLED CONTROLS
  reg       enable_q = 1'b0;
  reg [5:0] div_q = 6'd8;
  reg [3:0] lock_count = 4'd0;
  realtime  last_edge = 0;
  realtime  ref_period = 10.0;
  reg       osc = 1'b0;

  initial lock = 1'b0;

  always @(posedge ref_clk) begin
    if (last_edge > 0)
      ref_period = $realtime - last_edge;
    last_edge = $realtime;
    enable_q <= enable;
    if (div_q != div)
      lock_count <= 4'd0;
    div_q <= div;
    if (!enable || div == 6'd0) begin
      lock_count <= 4'd0;
      lock <= 1'b0;
    end else if (lock_count != 4'd8) begin
      lock_count <= lock_count + 4'd1;
      lock <= 1'b0;
    end else begin
      lock <= 1'b1;
    end
  end

  // OSCILLATOR
  always begin
    if (enable_q && div_q != 6'd0) begin
      #(ref_period / (2.0 * div_q));
      osc = ~osc;
    end else begin
      osc = 1'b0;
      @(posedge ref_clk);
    end
  end

  assign clk_out = bypass ? bypass_clk : osc;

endmodule
