// clk_mc reset sequence: quiesce at assertion, drain for 48 cycles, then reset the top.
module reset_control (
  input  wire clk_mc,
  input  wire rst_mc_n,
  output wire run,                 // low from the assertion of rst_mc_n
  output wire port_run,            // the same, only for the AXI ready and valid outputs
  output reg  core_reset           // synchronous reset of the top's clk_mc logic
);

  wire rst_sync_n;

  sync_reset u_sync (
    .clk      (clk_mc),
    .rst_in_n (rst_mc_n),
    .rst_out_n(rst_sync_n)
  );

  assign run = rst_sync_n;

  // A second synchronizer drives only the AXI output gating, so its net stays short
  sync_reset u_port_sync (
    .clk      (clk_mc),
    .rst_in_n (rst_mc_n),
    .rst_out_n(port_run)
  );

  reg [5:0] drain_count;
  reg [1:0] release_count;

  // The drain counter saturates, so it also settles from any power-on value
  wire drain_done = drain_count >= 6'd48;

  always @(posedge clk_mc) begin
    if (rst_sync_n) begin
      drain_count <= 6'd0;
    end else if (!drain_done) begin
      drain_count <= drain_count + 6'd1;
    end
  end

  // Two more reset cycles after the release leave no state unknown at power-on
  always @(posedge clk_mc) begin
    if (!rst_sync_n) begin
      release_count <= 2'd0;
    end else if (release_count != 2'd2) begin
      release_count <= release_count + 2'd1;
    end
  end

  always @(posedge clk_mc) begin
    core_reset <= rst_sync_n ? release_count != 2'd2 : drain_done;
  end

endmodule
