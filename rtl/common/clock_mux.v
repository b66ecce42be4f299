// Static clock select, switched only between modes.
module clock_mux (
  input  wire clk_0,
  input  wire clk_1,
  input  wire select,
  output wire clk_out
);

  assign clk_out = select ? clk_1 : clk_0;

endmodule
