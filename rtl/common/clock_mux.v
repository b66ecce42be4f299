// Static clock select, switched only between modes.
module clock_mux (
  input  wire clk_0,
  input  wire clk_1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  // Kit cells, so that case analysis on select blocks the other clock at a named pin
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_1),
    .A2 (select),
    .B1 (clk_0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
