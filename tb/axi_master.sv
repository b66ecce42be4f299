`timescale 1ns/1ps
module axi_master #(
  parameter int PORT = 0
) (
  input  logic         clk_mc,

  output logic [7:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awvalid,
  input  logic         awready,

  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,

  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,

  output logic [7:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,

  input  logic [7:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);
  import dmc_ref_pkg::*;
  import dmc_bench_pkg::*;

  axi_burst aw_current;
  axi_burst ar_current;
  axi_burst w_current;
  int       w_beat;
  bit       w_shown;

  initial begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    awid = '0; awaddr = '0; awlen = '0; awsize = '0; awburst = '0;
    arid = '0; araddr = '0; arlen = '0; arsize = '0; arburst = '0;
    wdata = '0; wstrb = '0; wlast = 1'b0;
  end

  // Drive on the falling edge, then sample once the design has settled; a handshake seen here completes on the next rising edge
  always @(negedge clk_mc) begin
    axi_agent agent;
    agent = agents[PORT];
    if (agent != null) begin
      drive(agent);
      #0.3;
      sample(agent);
    end
  end

  // DRIVE

  task automatic drive(axi_agent agent);
    if (agent.flush_request) begin
      aw_current = null;
      ar_current = null;
      w_current = null;
      w_shown = 0;
      agent.flush_request = 0;
    end

    if (aw_current == null && !agent.hold && agent.aw_queue.size() != 0 && !chance(agent.valid_gap_percent)) begin
      if (!agent.hazard_hold || !write_must_wait(agent.aw_queue[0])) aw_current = agent.aw_queue.pop_front();
    end
    awvalid = aw_current != null;
    if (aw_current != null) begin
      awid    = aw_current.id;
      awaddr  = aw_current.address;
      awlen   = aw_current.length;
      awsize  = aw_current.size;
      awburst = aw_current.burst;
    end

    if (w_current == null && !agent.hold && agent.w_queue.size() != 0) begin
      if (agent.w_early || agent.w_queue[0].handshake_cycle >= 0) begin
        w_current = agent.w_queue.pop_front();
        w_beat = 0;
        w_shown = 0;
      end
    end
    if (w_current != null && !w_shown && !chance(agent.valid_gap_percent)) w_shown = 1;
    wvalid = w_current != null && w_shown;
    if (wvalid) begin
      wdata = w_current.wdata[w_beat];
      wstrb = w_current.wstrb[w_beat];
      wlast = w_beat == w_current.length;
    end

    if (ar_current == null && !agent.hold && agent.ar_queue.size() != 0 && agent.reads_outstanding < agent.read_limit
        && !chance(agent.valid_gap_percent)) begin
      ar_current = agent.ar_queue.pop_front();
    end
    arvalid = ar_current != null;
    if (ar_current != null) begin
      arid    = ar_current.id;
      araddr  = ar_current.address;
      arlen   = ar_current.length;
      arsize  = ar_current.size;
      arburst = ar_current.burst;
    end

    bready = !agent.hold && chance(agent.bready_percent);
    rready = !agent.hold && chance(agent.rready_percent);
  endtask

  // SAMPLE

  task automatic sample(axi_agent agent);
    longint handshake;
    handshake = cycle + 1;

    if (!power_on || cycle > 4) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        report_error($sformatf("port %0d: a ready or valid output is unknown (awready %b wready %b arready %b bvalid %b rvalid %b)",
                               PORT, awready, wready, arready, bvalid, rvalid));
      end
    end
    if (mc_in_reset && (!power_on || cycle > 4) && cycle > mc_fall_cycle) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        report_error($sformatf("port %0d: ready or valid high during rst_mc_n (awready %b wready %b arready %b bvalid %b rvalid %b)",
                               PORT, awready, wready, arready, bvalid, rvalid));
      end
    end

    // No transfer completes at an edge while rst_mc_n is low
    if (mc_in_reset) return;

    if (awvalid && !awready) agent.stalls[0]++;
    if (wvalid && !wready) agent.stalls[1]++;
    if (arvalid && !arready) agent.stalls[2]++;

    if (awvalid && awready) begin
      model.on_aw(aw_current, handshake);
      foreach (aw_current.visits[index]) order_arrived(PORT, 1, aw_current.visits[index].line);
      aw_current = null;
    end

    if (wvalid && wready) begin
      model.on_w(PORT, w_current, wlast, handshake);
      w_beat++;
      w_shown = 0;
      if (w_beat > w_current.length) w_current = null;
    end

    if (bvalid && bready) begin
      model.on_b(PORT, bid, bresp, handshake);
      if (agent.writes_pending > 0) agent.writes_pending--;
      last_progress_cycle = cycle;
    end

    if (arvalid && arready) begin
      model.on_ar(ar_current, handshake);
      agent.reads_outstanding++;
      if (row_check) begin
        foreach (ar_current.reads[index]) pending_read_ar[ar_current.reads[index].line].push_back(handshake);
      end
      if (cap_check) begin
        foreach (ar_current.reads[index]) capped_read_ar[ar_current.reads[index].line].push_back(handshake);
      end
      foreach (ar_current.reads[index]) order_arrived(PORT, 0, ar_current.reads[index].line);
      ar_current = null;
    end

    if (rvalid && rready) begin
      model.on_r(PORT, rid, rdata, rresp, rlast, handshake);
      if (rlast && agent.reads_outstanding > 0) agent.reads_outstanding--;
      if (rlast && agent.reads_pending > 0) agent.reads_pending--;
      last_progress_cycle = cycle;
    end
  endtask

endmodule
