module part_case (clk, in, out);
  input clk;
  input in;
  output out;
  wire delay_1, delay_2, delay_3, delay_4, delay_5, clock_leaf;

  BUFx2_ASAP7_75t_R clock_1 (.A(clk), .Y(delay_1));
  BUFx2_ASAP7_75t_R clock_2 (.A(delay_1), .Y(delay_2));
  BUFx2_ASAP7_75t_R clock_3 (.A(delay_2), .Y(delay_3));
  BUFx2_ASAP7_75t_R clock_4 (.A(delay_3), .Y(delay_4));
  BUFx2_ASAP7_75t_R clock_5 (.A(delay_4), .Y(delay_5));
  BUFx2_ASAP7_75t_R clock_6 (.A(delay_5), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_R capture_q (.CLK(clock_leaf), .D(in), .QN(out));
endmodule
