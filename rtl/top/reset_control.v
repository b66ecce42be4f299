// clk_mc reset sequence: quiesce at assertion, finish issued work for 96 cycles, then reset the top.
module reset_control (
  input  wire clk_mc,
  input  wire rst_mc_n,
  output reg  request_run,         // low from the first edge after rst_mc_n falls, for the request arbitration
  output reg  buffer_run,          // the same, for the buffer banks
  output wire port_run,            // low from the assertion, only for the AXI ready and valid outputs
  output reg  core_reset           // synchronous reset of the top's clk_mc logic
);

  localparam integer QUIESCE_CYCLES = 96;

  wire rst_sync_n;

  sync_reset u_sync (
    .clk      (clk_mc),
    .rst_in_n (rst_mc_n),
    .rst_out_n(rst_sync_n)
  );

  // A second synchronizer drives only the AXI output gating, so its net stays short
  sync_reset u_port_sync (
    .clk      (clk_mc),
    .rst_in_n (rst_mc_n),
    .rst_out_n(port_run)
  );

  // The requests and the buffer banks get synchronizers of their own as well. Each is placed
  // beside its logic, so the gating is not a net across the die on the grant paths.
  wire request_sync_n;
  wire buffer_sync_n;

  sync_reset u_request_sync (
    .clk      (clk_mc),
    .rst_in_n (rst_mc_n),
    .rst_out_n(request_sync_n)
  );

  sync_reset u_buffer_sync (
    .clk      (clk_mc),
    .rst_in_n (rst_mc_n),
    .rst_out_n(buffer_sync_n)
  );

  // A synchronizer output falls at the assertion itself, at any point of a cycle. Grants and
  // buffer operations load registers without reset on it, so each is registered once more and
  // every load sees the assertion at the same edge.
  always @(posedge clk_mc) begin
    request_run <= request_sync_n;
    buffer_run  <= buffer_sync_n;
  end

  // QUIESCE DELAY

  // The delay is a shift register of the synchronized reset, not a counter, so it comes out
  // known from an unknown power-on state. It matches the partition's own delay, so fetches of
  // WRs issued before the assertion are still served until the partitions are reset.
  reg [QUIESCE_CYCLES-1:0] quiesce;

  wire stop = !rst_sync_n;

  always @(posedge clk_mc) begin
    quiesce <= {quiesce[QUIESCE_CYCLES-2:0] & {(QUIESCE_CYCLES-1){stop}}, stop};
  end

  // RELEASE

  // Two more reset cycles after the release leave no state unknown at power-on
  reg [1:0] release_count;

  always @(posedge clk_mc) begin
    if (stop) begin
      release_count <= 2'd0;
    end else if (release_count != 2'd2) begin
      release_count <= release_count + 2'd1;
    end
  end

  always @(posedge clk_mc) begin
    core_reset <= stop ? quiesce[QUIESCE_CYCLES-1] : release_count != 2'd2;
  end

endmodule
