// Divided clock, matched clk_mc gate, scan bypass and the channel's delayed resets.
module clock_divider (
  input  wire clk_mc,
  input  wire rst_mc_n,
  input  wire test_mode,
  input  wire scan_en,
  output wire clk_core,                   // root of the channel's clk_mc tree
  output wire clk_dfi,
  output reg  dfi_phase,                  // 1 in the second clk_mc cycle of a clk_dfi cycle
  output reg  stop,                       // rst_mc_n seen: start no new work
  output wire reset_n,                    // clk_mc reset, 96 cycles after the assertion
  output wire dfi_reset_n,                // clk_dfi reset, asserted asynchronously
  output wire dfi_clear_n                 // clk_dfi reset, for synchronous use
);

  // CLOCKS
  // Both clocks leave this site through the same gate cell. The divided clock passes every other
  // clk_mc pulse, so its rising edges line up with clk_mc's.
  wire clk_divided;
  wire running;

  clock_gate u_mc_gate (
    .clk       (clk_mc),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (clk_core)
  );

  clock_gate u_dfi_gate (
    .clk       (clk_mc),
    .enable    (dfi_phase),
    .scan_en   (scan_en),
    .gated_clk (clk_divided)
  );

  clock_mux u_test_mux (
    .clk_0   (clk_divided),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (clk_dfi)
  );

  // RESETS
  // The assertion stops new work from the first edge after it. Issued commands still need up to
  // 82 cycles for their data, so the reset of the logic and the divider waits 96. The delay line
  // is a module of its own, so that synthesis still flattens this one under the instance names
  // that the constraints use.
  reg dfi_hold_n;

  sync_reset u_mc_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_mc_n),
    .rst_out_n (running)
  );

  // The synchronizer's output clears at any time in a cycle. Registered once more, stop
  // changes only at an edge, so that every register that it gates sees one value in a cycle.
  // The delay line counts one cycle less from it, which keeps the reset 96 cycles after the
  // assertion.
  always @(posedge clk_core) begin
    stop <= ~running;
  end

  quiesce_delay #(
    .CYCLES (95)
  ) u_quiesce (
    .clk     (clk_core),
    .stop    (stop),
    .reset_n (reset_n)
  );

  always @(posedge clk_core) begin
    dfi_hold_n <= reset_n;
  end

  always @(posedge clk_core) begin
    if (!reset_n)
      dfi_phase <= 1'b0;
    else
      dfi_phase <= ~dfi_phase;
  end

  sync_reset u_dfi_sync (
    .clk       (clk_dfi),
    .rst_in_n  (dfi_hold_n),
    .rst_out_n (dfi_reset_n)
  );

  sync_reset u_dfi_clear_sync (
    .clk       (clk_dfi),
    .rst_in_n  (dfi_hold_n),
    .rst_out_n (dfi_clear_n)
  );

endmodule
