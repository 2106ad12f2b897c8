// PLL black box: ports only.
module core_pll (
  input  wire       ref_clk,
  input  wire       bypass,
  input  wire       bypass_clk,
  input  wire       enable,
  input  wire [5:0] div,
  output wire       clk_out,
  output wire       lock
);
endmodule
