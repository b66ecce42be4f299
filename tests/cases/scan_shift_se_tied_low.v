module scan_case (clk_mc, rst_mc_n, test_mode, scan_en, data, scan_in, scan_out, result);
  input clk_mc;
  input rst_mc_n;
  input test_mode;
  input scan_en;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output result;
  wire a_0, a_1, a_2, b_0, b_1, b_2, a_buffered;

  SDFHx1_ASAP7_75t_R chain_a_0 (.CLK(clk_mc), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a_0));
  SDFHx1_ASAP7_75t_R chain_a_1 (.CLK(clk_mc), .D(a_0), .SE(scan_en), .SI(a_0), .QN(a_1));
  BUFx2_ASAP7_75t_R chain_a_buffer (.A(a_1), .Y(a_buffered));
  SDFHx1_ASAP7_75t_L chain_a_2 (.CLK(clk_mc), .D(a_1), .SE(scan_en), .SI(a_buffered), .QN(a_2));

  SDFHx1_ASAP7_75t_R chain_b_0 (.CLK(clk_mc), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(b_0));
  SDFHx1_ASAP7_75t_R chain_b_1 (.CLK(clk_mc), .D(data), .SE(1'b0), .SI(b_0), .QN(b_1));
  SDFHx1_ASAP7_75t_SL chain_b_2 (.CLK(clk_mc), .D(b_1), .SE(scan_en), .SI(b_1), .QN(b_2));

  AND2x2_ASAP7_75t_R result_gate (.A(a_2), .B(b_2), .Y(result));
  assign scan_out[0] = a_2;
  assign scan_out[1] = b_2;
endmodule
