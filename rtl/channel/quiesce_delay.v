// Delay from the reset assertion to the channel's internal reset, while issued commands finish.
module quiesce_delay #(
  parameter CYCLES = 96
) (
  input  wire clk,
  input  wire stop,                       // rst_mc_n seen
  output reg  reset_n
);

  // A shift register rather than a counter makes the delay come out known from an unknown start.
  reg [CYCLES-1:0] quiesce;

  always @(posedge clk) begin
    quiesce <= {quiesce[CYCLES-2:0] & {(CYCLES-1){stop}}, stop};
    reset_n <= ~quiesce[CYCLES-1];
  end

endmodule
