module flat_case (clk_mc, data, result);
  input clk_mc;
  input data;
  output result;
  wire clock_trunk, clock_leaf, boundary, out_0, out_1, unused;

  BUFx4_ASAP7_75t_R clock_root (.A(clk_mc), .Y(clock_trunk));
  BUFx2_ASAP7_75t_R clock_top (.A(clock_trunk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_R launch_q (.CLK(clock_leaf), .D(data), .QN(boundary));
  part_case u_part0 (.clk(clock_trunk), .in(boundary), .out(out_0));
  part_case u_part1 (.clk(clock_trunk), .in(boundary), .out(out_1));
  AND2x2_ASAP7_75t_R result_gate (.A(out_0), .B(out_1), .Y(result));
endmodule
