`timescale 1ns/1ps
`include "dmc_sizes.vh"
`define DMC_AXI(p) \
    .axi``p``_awid    (axi_awid[p]), \
    .axi``p``_awaddr  (axi_awaddr[p]), \
    .axi``p``_awlen   (axi_awlen[p]), \
    .axi``p``_awsize  (axi_awsize[p]), \
    .axi``p``_awburst (axi_awburst[p]), \
    .axi``p``_awvalid (axi_awvalid[p]), \
    .axi``p``_awready (axi_awready[p]), \
    .axi``p``_wdata   (axi_wdata[p]), \
    .axi``p``_wstrb   (axi_wstrb[p]), \
    .axi``p``_wlast   (axi_wlast[p]), \
    .axi``p``_wvalid  (axi_wvalid[p]), \
    .axi``p``_wready  (axi_wready[p]), \
    .axi``p``_bid     (axi_bid[p]), \
    .axi``p``_bresp   (axi_bresp[p]), \
    .axi``p``_bvalid  (axi_bvalid[p]), \
    .axi``p``_bready  (axi_bready[p]), \
    .axi``p``_arid    (axi_arid[p]), \
    .axi``p``_araddr  (axi_araddr[p]), \
    .axi``p``_arlen   (axi_arlen[p]), \
    .axi``p``_arsize  (axi_arsize[p]), \
    .axi``p``_arburst (axi_arburst[p]), \
    .axi``p``_arvalid (axi_arvalid[p]), \
    .axi``p``_arready (axi_arready[p]), \
    .axi``p``_rid     (axi_rid[p]), \
    .axi``p``_rdata   (axi_rdata[p]), \
    .axi``p``_rresp   (axi_rresp[p]), \
    .axi``p``_rlast   (axi_rlast[p]), \
    .axi``p``_rvalid  (axi_rvalid[p]), \
    .axi``p``_rready  (axi_rready[p])
`define DMC_DFI(c) \
    .dfi``c``_clk           (dfi_clk[c]), \
    .dfi``c``_cs_p0         (dfi_cs_p0[c]), \
    .dfi``c``_address_p0    (dfi_address_p0[c]), \
    .dfi``c``_cs_p1         (dfi_cs_p1[c]), \
    .dfi``c``_address_p1    (dfi_address_p1[c]), \
    .dfi``c``_wrdata_en     (dfi_wrdata_en[c]), \
    .dfi``c``_wrdata        (dfi_wrdata[c]), \
    .dfi``c``_wrdata_mask   (dfi_wrdata_mask[c]), \
    .dfi``c``_rddata_en     (dfi_rddata_en[c]), \
    .dfi``c``_rddata        (dfi_rddata[c]), \
    .dfi``c``_rddata_valid  (dfi_rddata_valid[c])

module dmc_tb;
  import dmc_ref_pkg::*;
  import dmc_bench_pkg::*;

  // CLOCKS AND RESETS

  logic clk_mc = 1'b0;
  logic pclk = 1'b0;
  logic rst_mc_n = 1'b0;
  logic preset_n = 1'b0;

  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk_mc = ~clk_mc;
    end
  end

  // pclk is asynchronous to clk_mc, so it starts at an unrelated offset
  initial begin
    #3.37;
    forever begin
      pclk = ~pclk;
      #5;
    end
  end

  always @(posedge clk_mc) cycle++;

  // DESIGN

  logic [7:0]   axi_awid [2];
  logic [39:0]  axi_awaddr [2];
  logic [7:0]   axi_awlen [2];
  logic [2:0]   axi_awsize [2];
  logic [1:0]   axi_awburst [2];
  logic         axi_awvalid [2];
  logic         axi_awready [2];
  logic [255:0] axi_wdata [2];
  logic [31:0]  axi_wstrb [2];
  logic         axi_wlast [2];
  logic         axi_wvalid [2];
  logic         axi_wready [2];
  logic [7:0]   axi_bid [2];
  logic [1:0]   axi_bresp [2];
  logic         axi_bvalid [2];
  logic         axi_bready [2];
  logic [7:0]   axi_arid [2];
  logic [39:0]  axi_araddr [2];
  logic [7:0]   axi_arlen [2];
  logic [2:0]   axi_arsize [2];
  logic [1:0]   axi_arburst [2];
  logic         axi_arvalid [2];
  logic         axi_arready [2];
  logic [7:0]   axi_rid [2];
  logic [255:0] axi_rdata [2];
  logic [1:0]   axi_rresp [2];
  logic         axi_rlast [2];
  logic         axi_rvalid [2];
  logic         axi_rready [2];

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         dfi_clk [8];
  logic         dfi_cs_p0 [8];
  logic [24:0]  dfi_address_p0 [8];
  logic         dfi_cs_p1 [8];
  logic [24:0]  dfi_address_p1 [8];
  logic         dfi_wrdata_en [8];
  logic [255:0] dfi_wrdata [8];
  logic [31:0]  dfi_wrdata_mask [8];
  logic         dfi_rddata_en [8];
  logic [255:0] dfi_rddata [8];
  logic         dfi_rddata_valid [8];

  logic [72:0]  scan_out;

  ersatz_dmc dut (
    .clk_mc      (clk_mc),
    .rst_mc_n    (rst_mc_n),
    .pclk        (pclk),
    .preset_n    (preset_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (73'b0),
    .scan_out    (scan_out),
    `DMC_AXI(0),
    `DMC_AXI(1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    `DMC_DFI(0),
    `DMC_DFI(1),
    `DMC_DFI(2),
    `DMC_DFI(3),
    `DMC_DFI(4),
    `DMC_DFI(5),
    `DMC_DFI(6),
    `DMC_DFI(7)
  );

  // BENCH PARTS

  for (genvar port = 0; port < 2; port++) begin : g_port
    axi_master #(.PORT(port)) u_master (
      .clk_mc  (clk_mc),
      .awid    (axi_awid[port]),
      .awaddr  (axi_awaddr[port]),
      .awlen   (axi_awlen[port]),
      .awsize  (axi_awsize[port]),
      .awburst (axi_awburst[port]),
      .awvalid (axi_awvalid[port]),
      .awready (axi_awready[port]),
      .wdata   (axi_wdata[port]),
      .wstrb   (axi_wstrb[port]),
      .wlast   (axi_wlast[port]),
      .wvalid  (axi_wvalid[port]),
      .wready  (axi_wready[port]),
      .bid     (axi_bid[port]),
      .bresp   (axi_bresp[port]),
      .bvalid  (axi_bvalid[port]),
      .bready  (axi_bready[port]),
      .arid    (axi_arid[port]),
      .araddr  (axi_araddr[port]),
      .arlen   (axi_arlen[port]),
      .arsize  (axi_arsize[port]),
      .arburst (axi_arburst[port]),
      .arvalid (axi_arvalid[port]),
      .arready (axi_arready[port]),
      .rid     (axi_rid[port]),
      .rdata   (axi_rdata[port]),
      .rresp   (axi_rresp[port]),
      .rlast   (axi_rlast[port]),
      .rvalid  (axi_rvalid[port]),
      .rready  (axi_rready[port])
    );
  end

  apb_master u_apb (
    .pclk     (pclk),
    .preset_n (preset_n),
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .paddr    (apb_paddr),
    .pwdata   (apb_pwdata),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr)
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    dram_model #(.CHANNEL(channel)) u_dram (
      .clk_mc           (clk_mc),
      .dfi_clk          (dfi_clk[channel]),
      .dfi_cs_p0        (dfi_cs_p0[channel]),
      .dfi_address_p0   (dfi_address_p0[channel]),
      .dfi_cs_p1        (dfi_cs_p1[channel]),
      .dfi_address_p1   (dfi_address_p1[channel]),
      .dfi_wrdata_en    (dfi_wrdata_en[channel]),
      .dfi_wrdata       (dfi_wrdata[channel]),
      .dfi_wrdata_mask  (dfi_wrdata_mask[channel]),
      .dfi_rddata_en    (dfi_rddata_en[channel]),
      .dfi_rddata       (dfi_rddata[channel]),
      .dfi_rddata_valid (dfi_rddata_valid[channel])
    );
  end

  // RUN CONTROL

  string  test_name = "smoke";
  longint cycle_limit = 30000;
  bit     stop_traffic;
  bit     finished;

  initial begin
    int unsigned seed;
    bench_setup();
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    foreach (test_name[index]) seed = seed * 31 + test_name[index];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("trace=%d", trace_channel));
    seed_random(seed);
    $display("test %s, seed %0d, clk_mc period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "smoke":         test_smoke();
      "workload":      test_workload();
      "reset_mc":      test_reset_mc();
      "reset_apb":     test_reset_apb();
      "apb_update":    test_apb_update();
      "copy_latency":  test_copy_latency();
      "hazards":       test_hazards();
      "column_stream": test_column_stream();
      "bursts":        test_bursts();
      "refresh":       test_refresh();
      "write_latency": test_write_latency();
      "counterexamples": test_counterexamples();
      "read_priority": test_read_priority();
      "copy_bypass":   test_copy_bypass();
      "status_reset":  test_status_reset();
      "queue_depth":   test_queue_depth();
      "age_cap":       test_age_cap();
      "raised_values": test_raised_values();
      "least_values":  test_least_values();
      "write_hits":    test_write_hits();
      default:         report_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Fold settled writes into the line history now and then, after this cycle's handshakes are in
  always @(negedge clk_mc) begin
    #0.5;
    if (model != null && cycle % 64 == 0) model.fold(cycle + 1);
  end

  // WATCHDOGS

  always @(posedge clk_mc) begin
    if (!finished && model != null) begin
      if (cycle >= cycle_limit) begin
        report_error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        finish_run();
      end
      if (error_count >= error_limit) finish_run();
      if (!mc_in_reset && (!agents[0].idle() || !agents[1].idle()) && cycle - last_progress_cycle > 4000) begin
        report_error("watchdog: no B or R for 4000 cycles with transactions outstanding");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    for (int channel = 0; channel < 8; channel++) begin
      $display("DRAM channel %0d: %0d row hits, %0d row misses, %0d REFPB (%0d forced, %0d in drains), %0d recoveries",
               channel, stats[channel].row_hits, stats[channel].row_misses, stats[channel].refreshes,
               stats[channel].forced_refreshes, stats[channel].refreshes_in_drain, stats[channel].recoveries);
    end
    $display("%0d DRAM writes, %0d bytes read and %0d written on AXI, %0d cycles", model.dram_writes, model.bytes_read,
             model.bytes_written, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // COMMON STEPS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_mc);
  endtask

  task automatic wait_write(axi_burst burst, int limit = 6000);
    longint start = cycle;
    while (burst.b_cycle < 0) begin
      @(posedge clk_mc);
      if (cycle - start > limit) begin
        report_error($sformatf("no B within %0d cycles for %s", limit, burst.text()));
        return;
      end
    end
  endtask

  task automatic wait_read(axi_burst burst, int limit = 6000);
    longint start = cycle;
    while (burst.done_cycle < 0) begin
      @(posedge clk_mc);
      if (cycle - start > limit) begin
        report_error($sformatf("read not answered within %0d cycles: %s", limit, burst.text()));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 8000);
    longint start = cycle;
    while (!agents[0].idle() || !agents[1].idle()) begin
      @(posedge clk_mc);
      if (cycle - start > limit) begin
        report_error($sformatf("transactions still outstanding after %0d cycles (port 0: %0d writes %0d reads, port 1: %0d writes %0d reads)",
                               limit, agents[0].writes_pending, agents[0].reads_pending, agents[1].writes_pending,
                               agents[1].reads_pending));
        return;
      end
    end
  endtask

  task automatic wait_written(int limit = 6000);
    longint start = cycle;
    while (model.unwritten_visits() != 0) begin
      wait_cycles(16);
      if (cycle - start > limit) begin
        report_error($sformatf("%0d write visits have not reached the DRAM after %0d idle cycles", model.unwritten_visits(), limit));
        return;
      end
    end
  endtask

  task automatic wait_line_written(line_t line, longint after, int limit = 4000);
    longint start = cycle;
    while (!dram_last_wr.exists(line) || dram_last_wr[line] <= after) begin
      @(posedge clk_mc);
      if (cycle - start > limit) begin
        report_error($sformatf("no WR to %s within %0d cycles", line_text(line), limit));
        return;
      end
    end
  endtask

  // Every visit reaches the DRAM, and the DRAM then holds what the reference expects
  task automatic drain_and_check();
    line_data_t stored;
    string      expected;
    int         wrong;
    wait_idle();
    wait_written();
    wait_cycles(64);
    model.fold(cycle + 1);
    foreach (model.lines[line]) begin
      stored = dram_line(line);
      for (int offset = 0; offset < 64; offset++) begin
        if (!model.final_byte_allowed(line, offset, stored[offset * 8 +: 8], expected)) begin
          report_error($sformatf("DRAM byte %0d of %s holds %h, expected one of:%s", offset, line_text(line),
                                 stored[offset * 8 +: 8], expected));
          wrong++;
          if (wrong > 4) return;
        end
      end
    end
  endtask

  task automatic run_traffic(int port, traffic_profile profile, int cycles);
    longint stop = cycle + cycles;
    while (cycle < stop && !stop_traffic) begin
      offer_traffic(port, profile);
      @(posedge clk_mc);
    end
  endtask

  task automatic set_agents(int gap, int bready, int rready, bit w_early);
    for (int port = 0; port < 2; port++) begin
      agents[port].valid_gap_percent = gap;
      agents[port].bready_percent = bready;
      agents[port].rready_percent = rready;
      agents[port].w_early = w_early;
    end
  endtask

  // APB

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data);
    apb_request request = new;
    request.write = write;
    request.address = address;
    request.data = data;
    apb.queue.push_back(request);
    while (!request.done) @(posedge pclk);
  endtask

  task automatic set_register(int field, int unsigned value);
    apb_transfer(1, field * 4, value);
  endtask

  task automatic read_register(bit [11:0] address);
    apb_transfer(0, address, 0);
  endtask

  // The copy has landed by its deadline, and STATUS must say so
  task automatic wait_landed();
    while (cycle < config_mirror.last_deadline) @(posedge clk_mc);
    read_register(STATUS * 4);
  endtask

  // RESETS

  task automatic power_on_reset();
    rst_mc_n = 1'b0;
    preset_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    @(negedge pclk);
    preset_n = 1'b1;
    apb_in_reset = 0;
    @(negedge clk_mc);
    rst_mc_n = 1'b1;
    mc_in_reset = 0;
    mc_release_cycle = cycle;
    config_mirror.on_mc_release();
    power_on = 0;
    last_progress_cycle = cycle;
  endtask

  // Valid outputs drop with the reset, and every transaction in flight is forgotten
  task automatic assert_mc_reset();
    @(posedge clk_mc);
    for (int port = 0; port < 2; port++) begin
      agents[port].hold = 1;
      agents[port].flush();
    end
    @(negedge clk_mc);
    rst_mc_n = 1'b0;
    mc_in_reset = 1;
    mc_fall_cycle = cycle;
    $display("rst_mc_n falls in cycle %0d (%0.3f ns)", cycle, $realtime);
    model.drop_all();
    pending_read_ar.delete();
    clear_order();
  endtask

  // Requests queued before the call are driven in the first cycle after the release
  task automatic release_mc_reset();
    foreach (model.lines[line]) model.take_dram_contents(line, dram_line(line));
    @(posedge clk_mc);
    for (int port = 0; port < 2; port++) agents[port].hold = 0;
    @(negedge clk_mc);
    rst_mc_n = 1'b1;
    mc_in_reset = 0;
    mc_release_cycle = cycle;
    $display("rst_mc_n rises in cycle %0d (%0.3f ns)", cycle, $realtime);
    config_mirror.on_mc_release();
    last_progress_cycle = cycle;
  endtask

  // The first APB access is driven in the first pclk cycle after the release
  task automatic pulse_preset(int pclk_cycles, bit [11:0] first_address);
    apb_request request = new;
    @(posedge pclk);
    apb.hold = 1;
    @(negedge pclk);
    preset_n = 1'b0;
    apb_in_reset = 1;
    config_mirror.on_preset();
    repeat (pclk_cycles) @(posedge pclk);
    request.address = first_address;
    apb.queue.push_back(request);
    apb.hold = 0;
    @(negedge pclk);
    preset_n = 1'b1;
    apb_in_reset = 0;
    while (!request.done) @(posedge pclk);
  endtask

  // RUNS

  task automatic test_smoke();
    axi_burst writes[8];
    axi_burst reads[8];
    axi_burst burst;
    line_t    line;
    cycle_limit = 8000;
    power_on_reset();
    for (int index = 0; index < 8; index++) begin
      writes[index] = write_line(index % 2, index, line_at(index, index * 2, 16 + index, index));
    end
    foreach (writes[index]) wait_write(writes[index]);
    for (int index = 0; index < 8; index++) begin
      reads[index] = read_line((index + 1) % 2, 8 + index, line_at(index, index * 2, 16 + index, index));
    end
    foreach (reads[index]) wait_read(reads[index]);

    line = line_at(3, 5, 40, 7);
    burst = new_burst(0, 1, 3, address_of_line(line) + 12, 0, 2, BURST_INCR);
    fill_write(burst, 0);
    send(burst);
    wait_write(burst);
    burst = read_line(1, 3, line);
    wait_read(burst);
    wait_idle();

    lone_commands();
    every_bank();
    conflict_timing(24, 29);
    conflict_every_bank();
    drain_and_check();
  endtask

  // LATENCY BOUNDS AND BANK SPREAD
  // An AR reaches the intake three cycles after its handshake, and a command reaches DFI two cycles after its pick.
  // The allowances add one clk_dfi cycle of phase and four cycles of bench margin, and a write has 16 more cycles for
  // its W beats and the write buffer.
  localparam int HIT_ALLOWANCE  = 3 + 1 + 2 + 2 + 4;
  localparam int MISS_ALLOWANCE = HIT_ALLOWANCE + 17;
  localparam int WRITE_ALLOWANCE = MISS_ALLOWANCE + 16;

  function automatic line_t bank_line(int channel, int bank, int column);
    return line_at(channel, bank, 18'h700 + bank, column);
  endfunction

  task automatic check_latency(string what, longint from, line_t line, bit write, int allowance, output longint waited);
    if (write) waited = dram_last_wr.exists(line) ? dram_last_wr[line] - from : -1;
    else waited = dram_last_rd.exists(line) ? dram_last_rd[line] - from : -1;
    if (waited < 0 || waited > allowance) begin
      report_error($sformatf("%s: %s took %0d cycles from its handshake to its %s (at most %0d)", what, line_text(line),
                             waited, write ? "WR" : "RD", allowance));
    end
  endtask

  // Row conflicts in banks 10 and 14 of channel 2 over a range of T_RAS, with an even T_RTP. The second RD follows the
  // first by the later of T_RAS and T_RTP, then T_RP and T_RCD, and the DRAM model checks the PRE at its exact bound.
  task automatic conflict_timing(int first_ras, int last_ras);
    int       banks[2] = '{10, 14};
    axi_burst first;
    axi_burst second;
    line_t    first_line;
    line_t    second_line;
    longint   gap;
    int       rcd;
    int       bound;
    set_register(T_RTP, 8);
    for (int ras = first_ras; ras <= last_ras; ras++) begin
      set_register(T_RAS, ras);
      wait_landed();
      foreach (banks[index]) begin
        first_line = line_at(2, banks[index], 18'h7A0 + 2 * ras, 0);
        second_line = line_at(2, banks[index], 18'h7A1 + 2 * ras, 0);
        first = read_line(0, 40, first_line);
        second = read_line(0, 41, second_line);
        wait_read(first);
        wait_read(second);
        gap = dram_last_rd[second_line] - dram_last_rd[first_line];
        rcd = config_mirror.in_force(T_RCD, cycle);
        bound = (ras - rcd > 8 ? ras - rcd : 8) + config_mirror.in_force(T_RP, cycle) + rcd + 4;
        $display("T_RAS %0d: row conflict in bank %0d, RD %0d cycles after the RD of the other row", ras, banks[index], gap);
        if (gap > bound) begin
          report_error($sformatf("T_RAS %0d: the RD of a row conflict in bank %0d came %0d cycles after the other row's RD (at most %0d)",
                                 ras, banks[index], gap, bound));
        end
      end
    end
    set_register(T_RAS, REGISTER_RESET[T_RAS]);
    set_register(T_RTP, REGISTER_RESET[T_RTP]);
    wait_landed();
  endtask

  // A row conflict in each bank of every channel, in one bank of each group at a time. The ACTs of the second rows
  // then come T_RRD apart and each waits for T_RP alone after its PRE, which the DRAM model checks at its exact bound.
  task automatic conflict_every_bank();
    axi_burst first[4];
    axi_burst second[4];
    line_t    first_line;
    line_t    second_line;
    longint   gap;
    int       ras;
    int       rcd;
    int       bound;
    ras = config_mirror.in_force(T_RAS, cycle);
    rcd = config_mirror.in_force(T_RCD, cycle);
    bound = (ras - rcd > config_mirror.in_force(T_RTP, cycle) ? ras - rcd : config_mirror.in_force(T_RTP, cycle)) +
            config_mirror.in_force(T_RP, cycle) + rcd + 4;
    for (int bank = 0; bank < 4; bank++) begin
      foreach (first[group]) begin
        first[group] = new_burst(group % 2, 0, 48 + group, address_of_line(line_at(0, 4 * group + bank, 18'h7C0, 2)), 15, 5,
                                 BURST_INCR);
        second[group] = new_burst(group % 2, 0, 52 + group, address_of_line(line_at(0, 4 * group + bank, 18'h7C1, 2)), 15, 5,
                                  BURST_INCR);
        send(first[group]);
        send(second[group]);
      end
      foreach (first[group]) wait_read(first[group]);
      foreach (second[group]) wait_read(second[group]);
      for (int channel = 0; channel < 8; channel++) begin
        foreach (first[group]) begin
          first_line = line_at(channel, 4 * group + bank, 18'h7C0, 2);
          second_line = line_at(channel, 4 * group + bank, 18'h7C1, 2);
          if (!dram_last_rd.exists(first_line) || !dram_last_rd.exists(second_line)) begin
            report_error($sformatf("a row conflict in channel %0d bank %0d was not read from the DRAM", channel, 4 * group + bank));
            continue;
          end
          gap = dram_last_rd[second_line] - dram_last_rd[first_line];
          if (gap > bound) begin
            report_error($sformatf("the RD of a row conflict in channel %0d bank %0d came %0d cycles after the other row's RD (at most %0d)",
                                   channel, 4 * group + bank, gap, bound));
          end
        end
      end
    end
  endtask

  // A write and a read miss to idle channels go without delay
  task automatic lone_commands();
    axi_burst burst;
    line_t    line;
    longint   write_wait;
    longint   miss_wait;
    line = line_at(5, 9, 18'h6FF, 4);
    burst = write_line(0, 1, line);
    wait_write(burst);
    wait_line_written(line, 0);
    check_latency("lone write", burst.handshake_cycle, line, 1, WRITE_ALLOWANCE, write_wait);
    line = line_at(6, 10, 18'h6FF, 4);
    burst = read_line(1, 2, line);
    wait_read(burst);
    check_latency("lone read miss", burst.handshake_cycle, line, 0, MISS_ALLOWANCE, miss_wait);
    $display("lone write: WR %0d cycles after the AW (at most %0d), lone read miss: RD %0d cycles after the AR (at most %0d)",
             write_wait, WRITE_ALLOWANCE, miss_wait, MISS_ALLOWANCE);
  endtask

  // A 512-byte burst holds one line of each channel, so sixteen bursts reach every bank of every channel
  task automatic every_bank();
    axi_burst bursts[16];
    axi_burst burst;
    longint   waited;
    longint   worst;
    foreach (bursts[bank]) begin
      bursts[bank] = new_burst(bank % 2, 1, bank, address_of_line(bank_line(0, bank, 0)), 15, 5, BURST_INCR);
      fill_write(bursts[bank], 0);
      send(bursts[bank]);
    end
    foreach (bursts[bank]) wait_write(bursts[bank]);
    wait_written();
    foreach (bursts[bank]) bursts[bank] = new_burst(bank % 2, 0, 16 + bank, address_of_line(bank_line(0, bank, 0)), 15, 5,
                                                    BURST_INCR);
    foreach (bursts[bank]) send(bursts[bank]);
    foreach (bursts[bank]) wait_read(bursts[bank]);
    wait_idle();

    // Rows opened above stay open, so each read is a hit in every channel. The top sends a burst's lines one a cycle,
    // so the line of channel k starts k cycles late.
    for (int bank = 0; bank < 16; bank++) begin
      burst = new_burst(bank % 2, 0, 32 + bank, address_of_line(bank_line(0, bank, 1 + bank)), 15, 5, BURST_INCR);
      send(burst);
      wait_read(burst);
      for (int channel = 0; channel < 8; channel++) begin
        check_latency("read hit", burst.handshake_cycle, bank_line(channel, bank, 1 + bank), 0, HIT_ALLOWANCE + channel,
                      waited);
        if (waited - channel > worst) worst = waited - channel;
      end
    end
    $display("read hits: RD at most %0d cycles after the line left the top (at most %0d)", worst, HIT_ALLOWANCE);

    foreach (stats[channel]) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (stats[channel].bank_reads[bank] == 0 || stats[channel].bank_writes[bank] == 0) begin
          report_error($sformatf("DRAM channel %0d bank %0d saw %0d RD and %0d WR, expected both", channel, bank,
                                 stats[channel].bank_reads[bank], stats[channel].bank_writes[bank]));
        end
      end
    end
  endtask

  task automatic workload_port(int port);
    bit [39:0] write_address;
    bit [39:0] read_address;
    axi_burst  burst;
    int        serial;
    write_address = 40'h0_4000_0000 + port * 40'h0_0100_0000;
    read_address  = 40'h0_8000_0000 + port * 40'h0_0100_0000;
    while (!stop_traffic) begin
      if (agents[port].aw_queue.size() < 4) begin
        burst = new_burst(port, 1, serial % 16, write_address, 15, 5, BURST_INCR);
        fill_write(burst, 0);
        send(burst);
        write_address += 512;
      end
      if (agents[port].ar_queue.size() < 4) begin
        send(new_burst(port, 0, 16 + serial % 16, read_address, 15, 5, BURST_INCR));
        read_address += 512;
      end
      serial++;
      @(posedge clk_mc);
    end
  endtask

  // Sustained 512-byte bursts, reads and writes offered equally on both ports
  task automatic test_workload();
    longint start_bytes;
    longint bytes;
    real    start_time;
    real    elapsed;
    int     forced;
    cycle_limit = 14000;
    power_on_reset();
    order_check = 1;
    fork
      workload_port(0);
      workload_port(1);
    join_none
    wait_cycles(1500);
    start_bytes = model.bytes_read + model.bytes_written;
    start_time = $realtime;
    foreach (agents[port]) agents[port].stalls = '{0, 0, 0};
    wait_cycles(4000);
    bytes = model.bytes_read + model.bytes_written - start_bytes;
    elapsed = $realtime - start_time;
    $display("workload: %0d AXI bytes in %0.1f ns over 4000 cycles", bytes, elapsed);
    foreach (agents[port]) begin
      $display("workload: port %0d waited on awready %0d, wready %0d and arready %0d of the 4000 cycles", port,
               agents[port].stalls[0], agents[port].stalls[1], agents[port].stalls[2]);
    end
    $display("FIGURE throughput_gbps %0.2f", bytes / elapsed);
    stop_traffic = 1;
    wait_idle();
    order_check = 0;
    clear_order();
    foreach (stats[channel]) forced += stats[channel].forced_refreshes;
    if (forced != 0) report_error($sformatf("%0d refreshes were forced under the workload, whose write drains come often", forced));
    bank_spot_checks();
    write_behind_read();
    one_group_drain();
    last_group_entry();
    age_order(18'h3A5);
    age_order_batch(18'h3A9);
    drain_and_check();
  endtask

  // A write to bank 2 and a read of bank 6 on idle channels, a row conflict in banks 10 and 14 of channel 2, and then a
  // read hit in bank 14 behind a RD of that row that follows an ACT in bank 10
  task automatic bank_spot_checks();
    axi_burst burst;
    longint   waited;
    burst = new_burst(0, 1, 2, address_of_line(line_at(0, 2, 18'h3D0, 0)), 15, 5, BURST_INCR);
    fill_write(burst, 0);
    send(burst);
    wait_write(burst);
    burst = new_burst(1, 0, 6, address_of_line(line_at(0, 6, 18'h3D0, 0)), 15, 5, BURST_INCR);
    send(burst);
    wait_read(burst);
    wait_written();
    conflict_timing(26, 26);
    burst = read_line(0, 10, line_at(2, 10, 18'h7A2 + 2 * 26, 0));
    wait_read(burst);
    burst = read_line(0, 14, line_at(2, 14, 18'h7A1 + 2 * 26, 5));
    wait_read(burst);
    burst = read_line(0, 14, line_at(2, 14, 18'h7A1 + 2 * 26, 6));
    wait_read(burst);
    check_latency("read hit", burst.handshake_cycle, line_at(2, 14, 18'h7A1 + 2 * 26, 6), 0, HIT_ALLOWANCE, waited);
  endtask

  // AGE ORDER
  localparam int AGE_ORDER_CHANNELS[4] = '{0, 1, 4, 5};

  // With AGE_CAP 1 an entry is past the cap 17 cycles after it enters, and with T_WTR and T_RTW at the column spacing
  // the reads and writes of open rows are ready in the same cycles. Each channel must then serve them in arrival order.
  // Reads at the reset timing first open banks 8 and 4 alike. Under T_RAS 127, T_RP 63 and T_RCD 63 a read of another
  // row in each bank then holds the first RD of a stream of 32 reads to bank 8 back for about 250 cycles, which fills
  // the read queue. Three writes to each of banks 8 and 4 follow 24 cycles after the last read's AR, and four more
  // reads 24 cycles after the last write's B. Port 0 serves channels 0 and 1 and port 1 channels 4 and 5 with 128-byte
  // bursts, so that each channel takes a read every other cycle. Three writes fill no bank group's share, so no drain
  // starts and no refresh is placed.
  task automatic age_order(int row);
    axi_burst reads[$];
    axi_burst writes[$];
    int       left;
    age_order_burst(reads, 0, 8, row + 2, 0);
    age_order_burst(reads, 0, 4, row + 2, 0);
    foreach (reads[index]) wait_read(reads[index]);
    set_register(AGE_CAP, 1);
    set_register(T_WTR, 4);
    set_register(T_RTW, 4);
    set_register(T_RCD, 63);
    set_register(T_RP, 63);
    set_register(T_RAS, 127);
    wait_landed();
    sequence_check = 1;

    age_order_burst(reads, 0, 8, row + 1, 0);
    age_order_burst(reads, 0, 4, row + 1, 0);
    for (int index = 0; index < 32; index++) age_order_burst(reads, 0, 8, row, index % 28);
    while (reads[$].handshake_cycle < 0) @(posedge clk_mc);
    wait_cycles(24);
    for (int column = 28; column < 31; column++) begin
      age_order_burst(writes, 1, 8, row, column);
      age_order_burst(writes, 1, 4, row, column);
    end
    foreach (writes[index]) wait_write(writes[index]);
    wait_cycles(24);
    for (int column = 0; column < 4; column++) age_order_burst(reads, 0, 8, row, column);
    foreach (reads[index]) wait_read(reads[index]);
    wait_written();

    sequence_check = 0;
    foreach (sequence_line[channel]) left += sequence_line[channel].size();
    if (left != 0) report_error($sformatf("%0d requests of the age order phase never reached the DRAM as their own command", left));
    clear_order();
    set_register(T_RCD, REGISTER_RESET[T_RCD]);
    set_register(T_RP, REGISTER_RESET[T_RP]);
    set_register(T_RAS, REGISTER_RESET[T_RAS]);
    set_register(T_WTR, REGISTER_RESET[T_WTR]);
    set_register(T_RTW, REGISTER_RESET[T_RTW]);
    set_register(AGE_CAP, REGISTER_RESET[AGE_CAP]);
    wait_landed();
  endtask

  // The phase above serves its stream and its writes in separate batches, because the last two reads wait for a read
  // queue entry and the writes follow them. Here the slow timing is set first, so that the first reads ACT their rows
  // with it, and the reads of the other rows are sent once those RDs have issued. The first of them then waits out
  // T_RAS 127 for its PRE, and its RD comes about 190 cycles after it arrives. By then a stream of 30 reads (read entries
  // 2 to 31) and the writes (write entries 4 to 6 and 8 to 10) are past the cap, so they form the next batch together,
  // and each read is picked against each write.
  task automatic age_order_batch(int row);
    axi_burst reads[$];
    axi_burst writes[$];
    int       left;
    set_register(AGE_CAP, 1);
    set_register(T_WTR, 4);
    set_register(T_RTW, 4);
    set_register(T_RCD, 63);
    set_register(T_RP, 63);
    set_register(T_RAS, 127);
    wait_landed();
    sequence_check = 1;

    age_order_burst(reads, 0, 8, row + 2, 0);
    age_order_burst(reads, 0, 4, row + 2, 0);
    foreach (AGE_ORDER_CHANNELS[index]) begin
      while (!dram_last_rd.exists(line_at(AGE_ORDER_CHANNELS[index], 4, row + 2, 0))) @(posedge clk_mc);
    end

    age_order_burst(reads, 0, 8, row + 1, 0);
    age_order_burst(reads, 0, 4, row + 1, 0);
    for (int index = 0; index < 30; index++) age_order_burst(reads, 0, 8, row, index % 28);
    while (reads[$].handshake_cycle < 0) @(posedge clk_mc);
    wait_cycles(24);
    for (int column = 28; column < 31; column++) begin
      age_order_burst(writes, 1, 8, row, column);
      age_order_burst(writes, 1, 4, row, column);
    end
    foreach (writes[index]) wait_write(writes[index]);
    foreach (reads[index]) wait_read(reads[index], 2000);
    wait_written();

    sequence_check = 0;
    foreach (sequence_line[channel]) left += sequence_line[channel].size();
    if (left != 0) report_error($sformatf("%0d requests of the one-batch age order phase never reached the DRAM as their own command", left));
    clear_order();
    set_register(T_RCD, REGISTER_RESET[T_RCD]);
    set_register(T_RP, REGISTER_RESET[T_RP]);
    set_register(T_RAS, REGISTER_RESET[T_RAS]);
    set_register(T_WTR, REGISTER_RESET[T_WTR]);
    set_register(T_RTW, REGISTER_RESET[T_RTW]);
    set_register(AGE_CAP, REGISTER_RESET[AGE_CAP]);
    wait_landed();
  endtask

  // One line in each of channels 0, 1, 4 and 5: port 0 takes the first two and port 1 the others
  task automatic age_order_burst(ref axi_burst bursts[$], input bit write, input int bank, input int row, input int column);
    for (int port = 0; port < 2; port++) begin
      bursts.push_back(new_burst(port, write, column % 16, address_of_line(line_at(4 * port, bank, row, column)), 3, 5,
                                 BURST_INCR));
      if (write) fill_write(bursts[$], 0);
      send(bursts[$]);
    end
    if (!sequence_check) return;
    foreach (AGE_ORDER_CHANNELS[index]) begin
      sequence_write[AGE_ORDER_CHANNELS[index]].push_back(write);
      sequence_line[AGE_ORDER_CHANNELS[index]].push_back(line_at(AGE_ORDER_CHANNELS[index], bank, row, column));
    end
  endtask

  // A write behind a queued read of its line, in a drain. Twenty reads wait for T_RCD 63 in channel 7, and the write
  // of the last one's line and three more writes fill the bank group's share of the write queue. The read must still
  // return the old bytes.
  task automatic write_behind_read();
    axi_burst reads[20];
    axi_burst writes[4];
    set_register(T_RCD, 63);
    wait_landed();
    foreach (reads[index]) reads[index] = read_line(0, index % 8, line_at(7, 13, 18'h3B0, index));
    while (reads[19].handshake_cycle < 0) @(posedge clk_mc);
    wait_cycles(4);
    agents[1].hazard_hold = 0;
    foreach (writes[index]) writes[index] = write_line(1, 60, line_at(7, 13, 18'h3B0, index == 0 ? 19 : 20 + index));
    foreach (writes[index]) wait_write(writes[index]);
    agents[1].hazard_hold = 1;
    foreach (reads[index]) wait_read(reads[index]);
    wait_written();
    write_behind_lone_read();
    set_register(T_RCD, REGISTER_RESET[T_RCD]);
    wait_landed();
  endtask

  // A write behind a lone read of its line in channel 7, which T_RCD 63 holds. Once the read's RD has issued no read is
  // left in the channel, so the write drains at once and its WR must follow the RD within T_RTW and the pick, DFI and
  // phase cycles of HIT_ALLOWANCE. The write goes to bank group 1, whose part of the write queue is empty, so it takes
  // write entry 4.
  task automatic write_behind_lone_read();
    axi_burst read;
    axi_burst write;
    line_t    line;
    longint   gap;
    int       bound;
    bound = config_mirror.in_force(T_RTW, cycle) + HIT_ALLOWANCE;
    line = line_at(7, 5, 18'h3B1, 4);
    read = read_line(0, 8, line);
    while (read.handshake_cycle < 0) @(posedge clk_mc);
    wait_cycles(4);
    agents[1].hazard_hold = 0;
    write = write_line(1, 61, line);
    wait_write(write);
    agents[1].hazard_hold = 1;
    wait_read(read);
    if (!dram_last_rd.exists(line)) return;
    wait_line_written(line, dram_last_rd[line], 16 * 17 * config_mirror.in_force(AGE_CAP, cycle));
    if (!dram_last_wr.exists(line)) return;
    gap = dram_last_wr[line] - dram_last_rd[line];
    $display("write behind a lone read: WR %0d cycles after the read's RD (at most %0d)", gap, bound);
    if (gap > bound) begin
      report_error($sformatf("a write behind a lone read of %s reached the DRAM %0d cycles after the read's RD (at most %0d)",
                             line_text(line), gap, bound));
    end
  endtask

  // Writes that stay in one bank group drain under a read stream that never pauses, because a full share of the write
  // queue starts a drain
  task automatic one_group_drain();
    line_t  line;
    longint stream_end;
    int     drained;
    fork
      read_stream(0, 1, 0, 18'h3C0, 600, 0);
    join_none
    stream_end = cycle + 600;
    wait_cycles(50);
    for (int index = 0; index < 8; index++) void'(write_line(1, 50 + index % 4, line_at(1, 4, 18'h3C1, index)));
    while (cycle < stream_end) @(posedge clk_mc);
    wait_idle();
    for (int index = 0; index < 8; index++) begin
      line = line_at(1, 4, 18'h3C1, index);
      if (dram_last_wr.exists(line) && dram_last_wr[line] < stream_end) drained++;
    end
    $display("one bank group under a read stream: %0d of 8 writes reached the DRAM during the stream", drained);
    if (drained < 5) begin
      report_error($sformatf("only %0d of 8 writes to one bank group of channel 1 drained during a read stream (at least 5, all but a share less one)",
                             drained));
    end
  endtask

  // Four writes fill bank group 1 of channel 5 under a read stream, which starts a drain. The second hits a row that a
  // read opened beforehand and the others miss, so it drains first and leaves the second entry of the group free, and
  // the drain then ends. A write to bank group 2 from port 0 and a fifth write to group 1 from port 1 are then offered
  // together, so they enter the channel back to back in that order, and the second takes the last free entry of its
  // group. Every one of them must reach the DRAM.
  task automatic last_group_entry();
    axi_burst writes[$];
    axi_burst opener;
    line_t    line;
    longint   stream_end;
    opener = read_line(0, 55, line_at(5, 4, 18'h3C6, 31));
    wait_read(opener);
    fork
      read_stream(0, 5, 0, 18'h3C4, 300, 0);
    join_none
    stream_end = cycle + 300;
    wait_cycles(50);
    for (int index = 0; index < 4; index++) begin
      line = index == 1 ? line_at(5, 4, 18'h3C6, 1) : line_at(5, 5, 18'h3C5, index);
      writes.push_back(write_line(1, 50 + index, line));
    end
    foreach (writes[index]) wait_write(writes[index]);
    wait_line_written(writes[1].visits[0].line, 0, 200);
    wait_cycles(8);
    writes.push_back(write_line(0, 53, line_at(5, 8, 18'h3C5, 4)));
    writes.push_back(write_line(1, 54, line_at(5, 5, 18'h3C5, 5)));
    foreach (writes[index]) wait_write(writes[index]);
    while (cycle < stream_end) @(posedge clk_mc);
    wait_idle();
    foreach (writes[index]) begin
      line = writes[index].visits[0].line;
      wait_line_written(line, 0, 16 * 17 * config_mirror.in_force(AGE_CAP, cycle));
    end
  endtask

  task automatic test_reset_mc();
    traffic_profile profile = new;
    line_t          target;
    line_t          waiting_line;
    axi_burst       full;
    axi_burst       partial;
    axi_burst       first_write;
    axi_burst       first_read;
    axi_burst       queued_read;
    axi_burst       late_write;
    longint         full_wr;
    line_data_t     expected;
    cycle_limit = 16000;
    profile.base = 40'h0_3000_0000;
    profile.lines = 512;
    profile.id_count = 12;
    set_agents(10, 80, 80, 1);
    power_on_reset();

    // The largest latencies, so that the drain before the partition reset is at its longest
    set_register(TPHY_WRLAT, 31);
    set_register(TRDDATA_EN, 31);
    wait_landed();
    fork
      run_traffic(0, profile, 100000);
      run_traffic(1, profile, 100000);
    join_none
    wait_cycles(1200);

    // A partial write whose WR issues just before the reset
    target = line_at(2, 9, 18'h777, 5);
    full = write_line(0, 40, target);
    wait_write(full);
    wait_line_written(target, 0);
    full_wr = dram_last_wr[target];
    partial = new_burst(1, 1, 41, address_of_line(target) + 8, 0, 3, BURST_INCR);
    fill_write(partial, 0);
    send(partial);
    wait_write(partial);
    wait_line_written(target, full_wr);
    expected = (full.visits[0].data & ~expand_mask(partial.visits[0].mask)) |
               (partial.visits[0].data & expand_mask(partial.visits[0].mask));
    wait_cycles(3);
    stop_traffic = 1;
    wait_cycles(1);
    assert_mc_reset();
    wait_cycles(QUIET_AFTER_FALL + 8);
    if (dram_line(target) != expected) begin
      report_error($sformatf("after the reset the DRAM holds %h for %s, expected %h", dram_line(target), line_text(target), expected));
    end
    wait_cycles(RESET_CYCLES - QUIET_AFTER_FALL - 8);

    // First cycle after the release: a write and two reads, one of which then waits out the recovery
    waiting_line = line_at(5, 2, 18'h456, 3);
    first_write = write_line(0, 42, line_at(6, 3, 18'h123, 9));
    queued_read = read_line(0, 44, waiting_line);
    first_read = read_line(1, 43, target);
    release_mc_reset();
    wait_cycles(12);
    check_first_cycle(first_write);
    check_first_cycle(queued_read);
    check_first_cycle(first_read);

    // A write after a read that the recovery still holds: the read must return the old bytes
    wait_cycles(50);
    agents[1].hazard_hold = 0;
    late_write = write_line(1, 45, waiting_line);
    wait_write(late_write);
    agents[1].hazard_hold = 1;
    wait_read(queued_read);
    wait_read(first_read);
    wait_write(first_write);

    // A second reset in the cycle after a WR reaches DFI, with its data still 62 cycles away
    profile.write_percent = 80;
    stop_traffic = 0;
    fork
      run_traffic(0, profile, 100000);
      run_traffic(1, profile, 100000);
    join_none
    wait_cycles(600);
    while (last_wr_command < cycle - 1) @(posedge clk_mc);
    stop_traffic = 1;
    assert_mc_reset();
    wait_cycles(RESET_CYCLES);
    release_mc_reset();

    profile.write_percent = 50;
    stop_traffic = 0;
    fork
      run_traffic(0, profile, 1000);
      run_traffic(1, profile, 1000);
    join
    drain_and_check();
  endtask

  task automatic check_first_cycle(axi_burst burst);
    if (burst.handshake_cycle < 0 || burst.handshake_cycle > mc_release_cycle + 9) begin
      report_error($sformatf("%s offered in the first cycle after the release was not accepted within 8 cycles (handshake cycle %0d, release %0d)",
                             burst.text(), burst.handshake_cycle, mc_release_cycle));
    end
  endtask

  task automatic test_reset_apb();
    traffic_profile profile = new;
    cycle_limit = 12000;
    profile.base = 40'h0_3400_0000;
    profile.lines = 512;
    set_agents(10, 90, 90, 0);
    status_from_power_up();
    set_register(T_RCD, 24);
    set_register(T_RP, 20);
    set_register(T_RAS, 44);
    set_register(T_WR, 36);
    wait_landed();
    fork
      run_traffic(0, profile, 100000);
      run_traffic(1, profile, 100000);
    join_none
    wait_cycles(800);

    // The clk_mc copy keeps the raised values while the APB side reads the defaults
    pulse_preset(5, T_RCD * 4);
    read_register(STATUS * 4);
    for (int field = 0; field < STATUS; field++) read_register(field * 4);
    wait_cycles(800);

    set_register(T_RCD, 24);
    set_register(T_RP, 20);
    set_register(T_RAS, 44);
    set_register(T_WR, 36);
    wait_landed();
    wait_cycles(300);
    stop_traffic = 1;
    drain_and_check();
  endtask

  task automatic test_apb_update();
    traffic_profile profile = new;
    int unsigned    raised [STATUS];
    cycle_limit = 14000;
    profile.base = 40'h0_3800_0000;
    profile.lines = 1024;
    profile.write_percent = 50;
    set_agents(5, 90, 90, 1);
    power_on_reset();

    // Register file while idle: widths, unmapped addresses
    for (int field = 0; field < STATUS; field++) read_register(field * 4);
    for (int field = 0; field < STATUS; field++) begin
      set_register(field, 32'hFFFF_FFFF);
      read_register(field * 4);
    end
    read_register(12'h044);
    read_register(12'h002);
    read_register(12'h100);
    read_register(12'hFFC);
    apb_transfer(1, 12'h048, 32'h5A);
    for (int field = 0; field < STATUS; field++) set_register(field, REGISTER_RESET[field]);
    for (int field = 0; field < STATUS; field++) read_register(field * 4);
    wait_landed();

    // Raised values under traffic
    raised = '{22, 21, 45, 7, 30, 36, 10, 14, 13, 140, 500, 10, 8, 20, 12, 20};
    fork
      run_traffic(0, profile, 100000);
      run_traffic(1, profile, 100000);
    join_none
    wait_cycles(600);
    for (int field = 0; field < STATUS; field++) begin
      if (field == TPHY_WRLAT || field == TRDDATA_EN) continue;
      set_register(field, raised[field]);
      read_register(field * 4);
    end
    wait_landed();
    wait_cycles(1200);
    stop_traffic = 1;
    drain_and_check();
  endtask

  // A read of a queued full-line write shows its first beat within 10 cycles, in every channel
  task automatic test_copy_latency();
    axi_burst write;
    axi_burst read;
    line_t    line;
    longint   latency;
    cycle_limit = 8000;
    power_on_reset();
    set_register(T_RCD, 63);
    wait_landed();
    for (int channel = 0; channel < 8; channel++) begin
      line = line_at(channel, (channel * 5 + 3) % 16, 18'h2000 + channel, (channel * 3) % 32);
      write = write_line(channel % 2, channel, line);
      wait_write(write);
      read = read_line(channel % 2, 16 + channel, line);
      wait_read(read);
      latency = read.first_r_cycle - 1 - read.handshake_cycle;
      $display("channel %0d: first R beat valid %0d cycles after the AR handshake", channel, latency);
      if (latency > 10) begin
        report_error($sformatf("channel %0d: a read of a queued full-line write raised rvalid %0d cycles after its AR (at most 10)",
                               channel, latency));
      end
      if (dram_rd_count.exists(line)) begin
        report_error($sformatf("channel %0d: a read of a queued full-line write was read from the DRAM", channel));
      end
      wait_line_written(line, 0);
      wait_cycles(40);
    end
    drain_and_check();
  endtask

  task automatic read_stream(int port, int channel, int bank, int row, int cycles, int id_base);
    longint stop = cycle + cycles;
    int     serial;
    while (cycle < stop) begin
      if (agents[port].ar_queue.size() < 4) begin
        void'(read_line(port, id_base + serial % 8, line_at(channel, bank, row, random_below(32))));
        serial++;
      end
      @(posedge clk_mc);
    end
  endtask

  task automatic test_hazards();
    line_t    line;
    axi_burst write;
    axi_burst read;
    axi_burst writes[20];
    line_t    lines[20];
    cycle_limit = 20000;
    power_on_reset();

    // Store then load of a partial line, idle channel
    line = line_at(2, 4, 18'h300, 6);
    write = new_burst(0, 1, 1, address_of_line(line) + 24, 0, 3, BURST_INCR);
    fill_write(write, 0);
    send(write);
    wait_write(write);
    read = read_line(0, 2, line);
    wait_read(read);
    $display("partial store then load, idle channel: %0d cycles from AR to the last beat", read.done_cycle - read.handshake_cycle);

    // The same under a stream of reads to another bank of the channel
    fork
      read_stream(0, 5, 1, 18'h40, 2500, 0);
    join_none
    wait_cycles(300);
    line = line_at(5, 6, 18'h41, 9);
    write = new_burst(1, 1, 3, address_of_line(line) + 40, 0, 2, BURST_INCR);
    fill_write(write, 0);
    send(write);
    wait_write(write);
    read = read_line(1, 4, line);
    wait_read(read);
    $display("partial store then load under a read stream: %0d cycles from AR to the last beat, WR %0d cycles after the AR",
             read.done_cycle - read.handshake_cycle, dram_last_wr.exists(line) ? dram_last_wr[line] - read.handshake_cycle : -1);
    if (read.done_cycle - read.handshake_cycle > 400) begin
      report_error($sformatf("a read behind a queued partial write took %0d cycles under a read stream (bench allowance 400)",
                             read.done_cycle - read.handshake_cycle));
    end
    wait_idle();

    // Reads racing the drain of full-line writes, while the other channel of the column reuses buffer lines
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 20; index++) begin
        lines[index] = line_at(3, (index * 5) % 16, 18'h500 + round, index);
        writes[index] = write_line(0, index % 8, lines[index]);
      end
      for (int index = 0; index < 40; index++) begin
        void'(write_line(1, 8 + index % 8, line_at(7, index % 16, 18'h600 + round, index % 32)));
      end
      for (int index = 0; index < 20; index++) begin
        wait_write(writes[index]);
        void'(read_line(1, 16 + index % 8, lines[index]));
        void'(read_line(0, 24 + index % 8, lines[index]));
      end
    end
    wait_idle();

    // Row hits queued behind younger misses
    row_hit_stream(2500);
    drain_and_check();
  endtask

  task automatic test_column_stream();
    longint stop;
    int     serial;
    cycle_limit = 12000;
    power_on_reset();
    order_check = 1;
    for (int column = 0; column < 5; column++) begin
      if (column == 4) set_agents(0, 100, 80, 0);
      stop = cycle + 800;
      while (cycle < stop) begin
        for (int port = 0; port < 2; port++) begin
          if (agents[port].ar_queue.size() < 4) begin
            int channel = column < 4 ? column + 4 * port : random_below(8);
            void'(read_line(port, serial % 16, line_at(channel, (serial / 32) % 16, 18'h900 + column, serial % 32)));
          end
        end
        serial++;
        @(posedge clk_mc);
      end
      wait_idle();
    end
    drain_and_check();
  endtask

  task automatic test_bursts();
    traffic_profile profile = new;
    axi_burst       write;
    axi_burst       read;
    line_t          line;
    cycle_limit = 14000;
    power_on_reset();

    // Eight 8-byte beats fill a line, which a following read must copy
    set_register(T_RCD, 63);
    wait_landed();
    line = line_at(4, 11, 18'h99, 17);
    write = new_burst(0, 1, 5, address_of_line(line), 7, 3, BURST_INCR);
    fill_write(write, 0);
    send(write);
    wait_write(write);
    read = read_line(0, 6, line);
    wait_read(read);
    if (dram_rd_count.exists(line)) begin
      report_error("a read of a line written whole by a narrow INCR burst was read from the DRAM, not copied");
    end
    wait_line_written(line, 0);
    wait_written();
    set_register(T_RCD, 17);
    wait_landed();

    // Random narrow, unaligned, WRAP and FIXED bursts with back-pressure and more IDs than a port tracks
    profile.base = 40'h0_1000_0000;
    profile.lines = 48;
    profile.narrow = 1;
    profile.max_beats = 16;
    profile.id_count = 48;
    set_agents(20, 60, 70, 1);
    fork
      run_traffic(0, profile, 3500);
      run_traffic(1, profile, 3500);
    join
    drain_and_check();
  endtask

  task automatic test_refresh();
    traffic_profile profile = new;
    axi_burst       miss;
    line_t          line;
    int             forced_before;
    int             refreshes_before;
    int             drain_refreshes;
    axi_burst       aged[10];
    int             activates_before;
    int             forced_mixed;
    longint         allowance;
    longint         waited;
    cycle_limit = 16000;
    power_on_reset();

    // Refresh placed inside write drains
    set_register(T_REFIPB, 120);
    wait_landed();
    profile.base = 40'h0_5000_0000;
    profile.lines = 2048;
    profile.write_percent = 60;
    fork
      run_traffic(0, profile, 2500);
      run_traffic(1, profile, 2500);
    join
    wait_idle();
    foreach (stats[channel]) begin
      drain_refreshes += stats[channel].refreshes_in_drain;
      forced_mixed += stats[channel].forced_refreshes;
    end
    $display("refresh under mixed traffic: %0d REFPB inside write drains, %0d forced", drain_refreshes, forced_mixed);
    if (drain_refreshes == 0) report_error("no per-bank refresh was placed inside a write drain");
    if (forced_mixed != 0) report_error($sformatf("%0d refreshes were forced although write drains came often", forced_mixed));

    // Reads alone: refreshes are postponed until they are forced
    pending_read_ar.delete();
    row_check = 1;
    agents[0].read_limit = 16;
    agents[1].read_limit = 16;
    forced_before = stats[2].forced_refreshes;
    refreshes_before = stats[2].refreshes;
    fork
      read_stream(0, 2, 3, 18'h70, 1500, 0);
      read_stream(1, 2, 3, 18'h70, 1500, 8);
    join
    wait_idle();
    check_reads_served();
    if (stats[2].forced_refreshes == forced_before) begin
      report_error($sformatf("channel 2 issued %0d REFPB under reads alone, none of them forced (refreshes belong in write drains)",
                             stats[2].refreshes - refreshes_before));
    end

    // Age cap: a row miss behind a stream of younger hits
    set_register(AGE_CAP, 4);
    set_register(T_REFIPB, 4095);
    wait_landed();
    fork
      read_stream(0, 4, 5, 18'h80, 1500, 0);
    join_none
    wait_cycles(300);
    line = line_at(4, 5, 18'h81, 3);
    miss = read_line(1, 60, line);
    wait_read(miss);
    allowance = 4 * 16 + 16 + config_mirror.in_force(T_RTP, cycle) + config_mirror.in_force(T_RP, cycle) +
                config_mirror.in_force(T_RCD, cycle) + 4;
    waited = dram_last_rd[line] - miss.handshake_cycle;
    $display("age cap: the row miss reached the DRAM %0d cycles after its AR (cap %0d, allowance %0d)", waited, 4 * 16, allowance);
    if (waited > allowance) report_error($sformatf("a row miss past the age cap waited %0d cycles (at most %0d)", waited, allowance));
    wait_idle();
    agents[0].read_limit = 16;

    // Age cap: reads behind a write drain that never ends by itself
    fork
      write_stream(0, 3, 900);
      write_stream(1, 3, 900);
    join_none
    wait_cycles(200);
    foreach (aged[index]) aged[index] = read_line(index % 2, 48 + index, line_at(3, 9, 18'h82, index));
    foreach (aged[index]) wait_read(aged[index]);
    // A write can slip in ahead of each read, which then waits T_WTR as well as its column slot
    allowance = 4 * 16 + 16 + config_mirror.in_force(T_RTP, cycle) + config_mirror.in_force(T_RP, cycle) +
                config_mirror.in_force(T_RCD, cycle) + (4 + config_mirror.in_force(T_WTR, cycle)) * $size(aged) + 4;
    foreach (aged[index]) begin
      waited = dram_last_rd[aged[index].reads[0].line] - aged[index].handshake_cycle;
      if (waited > allowance) begin
        report_error($sformatf("read %0d of %0d behind a write drain reached the DRAM %0d cycles after its AR (at most %0d)",
                               index + 1, $size(aged), waited, allowance));
      end
    end
    $display("age cap under a write drain: last read %0d cycles after its AR (allowance %0d)",
             dram_last_rd[aged[$size(aged) - 1].reads[0].line] - aged[$size(aged) - 1].handshake_cycle, allowance);
    wait_idle();

    // Age cap at larger values: reads in a drain that never ends, and writes behind a read stream that never pauses
    reads_behind_drain();
    writes_behind_reads();

    // tFAW: row misses across all banks of one channel
    set_register(T_FAW, 40);
    wait_landed();
    activates_before = stats[6].activates;
    fork
      miss_stream(0, 6, 1500);
      miss_stream(1, 6, 1500);
    join
    wait_idle();
    $display("tFAW: %0d ACT in channel 6 over 1500 cycles of row misses", stats[6].activates - activates_before);
    if (stats[6].faw_limited == 0) report_error("no ACT in channel 6 was held by T_FAW");
    row_check = 0;
    agents[0].read_limit = 1000;
    agents[1].read_limit = 1000;
    drain_and_check();
  endtask

  // Reads of channel 4 behind a stream of full-line writes from both ports that keeps the channel in a drain. At the
  // reset value of AGE_CAP each read must wait until it is past the cap, so its RD comes more than 16 x AGE_CAP cycles
  // after its AR, and within the allowance of the same case at AGE_CAP 4 for it and the reads of its wave ahead of it.
  // Seventeen reads take read entries 0 to 16 and have issued before a last pair from port 0 takes entries 17 and 18.
  // The pair hits the row that the first wave opened, and the older read is marked aged no later than the younger, so
  // its RD must come first.
  task automatic reads_behind_drain();
    axi_burst aged[19];
    int       wave[19];
    longint   base;
    longint   allowance;
    longint   waited;
    longint   least;
    longint   most;
    int       cap;
    line_t    older;
    line_t    younger;
    set_register(AGE_CAP, REGISTER_RESET[AGE_CAP]);
    wait_landed();
    cap = 16 * config_mirror.in_force(AGE_CAP, cycle);
    base = 17 * config_mirror.in_force(AGE_CAP, cycle) + 16 + config_mirror.in_force(T_RTP, cycle) +
           config_mirror.in_force(T_RP, cycle) + config_mirror.in_force(T_RCD, cycle) + 4;
    fork
      write_stream(0, 4, 200 + 100 + cap + 150);
      write_stream(1, 4, 200 + 100 + cap + 150);
    join_none
    wait_cycles(200);
    for (int index = 0; index < 17; index++) begin
      aged[index] = read_line(index % 2, 48 + index, line_at(4, 9, 18'h86, index));
      wave[index] = index;
    end
    wait_cycles(100);
    for (int index = 17; index < 19; index++) begin
      aged[index] = read_line(0, 48 + index, line_at(4, 9, 18'h86, index));
      wave[index] = index - 17;
    end
    foreach (aged[index]) wait_read(aged[index]);
    least = 2 * cap;
    most = 0;
    foreach (aged[index]) begin
      allowance = base + (4 + config_mirror.in_force(T_WTR, cycle)) * (wave[index] + 1);
      waited = dram_last_rd[aged[index].reads[0].line] - aged[index].handshake_cycle;
      if (waited < least) least = waited;
      if (waited > most) most = waited;
      if (waited <= cap) begin
        report_error($sformatf("read %0d of %0d behind a write drain in channel 4 reached the DRAM %0d cycles after its AR, before the age cap of %0d",
                               index + 1, $size(aged), waited, cap));
      end
      if (waited > allowance) begin
        report_error($sformatf("read %0d of %0d behind a write drain in channel 4 reached the DRAM %0d cycles after its AR (at most %0d)",
                               index + 1, $size(aged), waited, allowance));
      end
    end
    $display("age cap under a write drain in channel 4: reads %0d to %0d cycles after their AR (cap %0d)", least, most, cap);

    // Last pair in arrival order
    older = aged[17].reads[0].line;
    younger = aged[18].reads[0].line;
    $display("age cap under a write drain in channel 4: last pair's RDs at cycles %0d and %0d", dram_last_rd[older],
             dram_last_rd[younger]);
    if (dram_last_rd[younger] <= dram_last_rd[older]) begin
      report_error($sformatf("read of %s behind a write drain reached the DRAM at cycle %0d, not after the older read of %s at cycle %0d",
                             line_text(younger), dram_last_rd[younger], line_text(older), dram_last_rd[older]));
    end
    wait_idle();
  endtask

  // Three writes to bank group 3 of channel 4 under a read stream that never pauses, with no drain due, so each goes
  // once it is past the age cap and then ahead of the younger reads. The third takes write entry 14. The writes hit a
  // row opened beforehand, so each WR comes more than 16 x AGE_CAP cycles after its AW, and within 17 x AGE_CAP cycles
  // of its B plus T_RTW, the two writes ahead of it and the cycles of HIT_ALLOWANCE.
  // An entry is marked aged on a tick of a counter, so its aged time depends on where it enters between two ticks. The
  // rounds therefore use an odd AGE_CAP and start on a grid of twice its length, at four places that are consecutive
  // modulo AGE_CAP, so that their writes meet the ticks at four different places whatever the counter's phase.
  task automatic writes_behind_reads();
    int       starts[4] = '{0, 10, 2, 12};
    axi_burst writes[$];
    axi_burst opener;
    line_t    line;
    longint   stream_end;
    longint   waited;
    longint   earliest;
    longint   latest;
    int       cap;
    int       bound;
    set_register(AGE_CAP, 9);
    wait_landed();
    cap = 16 * config_mirror.in_force(AGE_CAP, cycle);
    bound = 17 * config_mirror.in_force(AGE_CAP, cycle) + config_mirror.in_force(T_RTW, cycle) + 2 * 4 + HIT_ALLOWANCE;
    opener = read_line(1, 59, line_at(4, 12, 18'h85, 31));
    wait_read(opener);
    stream_end = cycle + 50 + $size(starts) * (bound + 80);
    fork
      read_stream(0, 4, 1, 18'h84, 50 + $size(starts) * (bound + 80), 0);
    join_none
    wait_cycles(50);
    foreach (starts[round]) begin
      while (cycle % 18 != starts[round]) @(posedge clk_mc);
      writes.delete();
      for (int index = 0; index < 3; index++) writes.push_back(write_line(1, 56 + index, line_at(4, 12, 18'h85, 3 * round + index)));
      foreach (writes[index]) wait_write(writes[index]);
      earliest = 2 * bound;
      latest = 0;
      foreach (writes[index]) begin
        line = writes[index].visits[0].line;
        wait_line_written(line, 0, 2 * bound);
        if (!dram_last_wr.exists(line)) continue;
        waited = dram_last_wr[line] - writes[index].handshake_cycle;
        if (waited < earliest) earliest = waited;
        if (waited <= cap) begin
          report_error($sformatf("write %0d of round %0d under a read stream in channel 4 reached the DRAM %0d cycles after its AW, before the age cap of %0d",
                                 index + 1, round, waited, cap));
        end
        waited = dram_last_wr[line] - writes[index].b_cycle;
        if (waited > latest) latest = waited;
        if (waited > bound) begin
          report_error($sformatf("write %0d of round %0d under a read stream in channel 4 reached the DRAM %0d cycles after its B (at most %0d)",
                                 index + 1, round, waited, bound));
        end
      end
      $display("age cap under a read stream, round %0d: WRs from %0d cycles after their AW (cap %0d) to %0d after their B (at most %0d)",
               round, earliest, cap, latest, bound);
    end
    while (cycle < stream_end) @(posedge clk_mc);
    wait_idle();
    set_register(AGE_CAP, 4);
    wait_landed();
  endtask

  // A drain of row hits must carry one WR every four cycles, at the least and the largest write latency
  task automatic test_write_latency();
    axi_burst reads[4];
    int       latencies[2] = '{8, 31};
    cycle_limit = 10000;
    power_on_reset();
    order_check = 1;
    foreach (latencies[step]) begin
      set_register(TPHY_WRLAT, latencies[step]);
      wait_landed();
      for (int group = 0; group < 4; group++) reads[group] = read_line(0, group, line_at(1, group * 4, 18'h200 + step, 0));
      foreach (reads[group]) wait_read(reads[group]);
      stats[1].write_run = 0;
      stats[1].longest_write_run = 0;
      for (int index = 0; index < 48; index++) begin
        void'(write_line(index % 2, index % 16, line_at(1, (index % 4) * 4, 18'h200 + step, 1 + index / 4)));
      end
      wait_idle();
      wait_written();
      $display("TPHY_WRLAT %0d: longest run of WRs four cycles apart is %0d", latencies[step], stats[1].longest_write_run + 1);
      if (stats[1].longest_write_run < 15) begin
        report_error($sformatf("TPHY_WRLAT %0d: at most %0d WRs in a row four cycles apart in a drain of 48 row hits (at least 16)",
                               latencies[step], stats[1].longest_write_run + 1));
      end
      wait_cycles(40);
    end
    drain_and_check();
  endtask

  // Full-line writes that hit open rows in all four bank groups of one channel
  task automatic write_stream(int port, int channel, int cycles);
    longint stop = cycle + cycles;
    int     serial;
    while (cycle < stop) begin
      if (agents[port].aw_queue.size() < 4) begin
        void'(write_line(port, port * 8 + serial % 8, line_at(channel, (serial % 4) * 4, 18'h83, port * 16 + (serial / 4) % 16)));
        serial++;
      end
      @(posedge clk_mc);
    end
  endtask

  task automatic miss_stream(int port, int channel, int cycles);
    longint stop = cycle + cycles;
    while (cycle < stop) begin
      if (agents[port].ar_queue.size() < 4) begin
        void'(read_line(port, random_below(16), line_at(channel, random_below(16), random_below(64), random_below(32))));
      end
      @(posedge clk_mc);
    end
  endtask

  // READ PRIORITY
  // A write drain fed by both ports holds every ordinary read of channel 0 back. Port 0 writes row hits to bank 5 and
  // port 1 to banks 0 and 8, which leaves bank group 3's share of the write queue empty. A read takes the lowest free
  // entry of the read queue, so a read sent behind nine or thirteen reads that the drain holds lands in entry 9 or 13.
  localparam int PRIORITY_ROW = 18'h2A0;

  bit priority_stop;
  int priority_pending = 1000;            // writes of a port without their B

  task automatic priority_writes(int port, int first_bank, int second_bank);
    int serial;
    while (!priority_stop) begin
      if (agents[port].aw_queue.size() < 4 && agents[port].writes_pending < priority_pending) begin
        void'(write_line(port, port * 8 + serial % 8, line_at(0, serial % 2 ? second_bank : first_bank, PRIORITY_ROW,
                                                              16 + serial % 16)));
        serial++;
      end
      @(posedge clk_mc);
    end
  endtask

  task automatic start_priority_writes();
    priority_stop = 0;
    fork
      priority_writes(0, 5, 5);
      priority_writes(1, 0, 8);
    join_none
    wait_cycles(100);
  endtask

  // The older reads must still be queued when the read arrives, or the read did not take the entry after them
  task automatic check_entry(string what, int entry, axi_burst older[$], axi_burst read);
    line_t line;
    foreach (older[index]) begin
      line = older[index].reads[0].line;
      if (!dram_last_rd.exists(line) || dram_last_rd[line] <= read.handshake_cycle + queue_delay) begin
        report_error($sformatf("set-up: the read of %s issued before the %s arrived, which therefore missed entry %0d",
                               line_text(line), what, entry));
      end
    end
  endtask

  task automatic test_read_priority();
    cycle_limit = 8000;
    power_on_reset();
    read_priority_cases();
    drain_and_check();
  endtask

  // The sign-off configuration allows twelve runs, so the counterexamples run also ends with these cases
  task automatic read_priority_cases();
    int       banks[5] = '{0, 2, 5, 8, 13};
    axi_burst opened[5];

    // Refreshes would add T_RFCPB to the bounds below
    set_register(AGE_CAP, REGISTER_RESET[AGE_CAP]);
    set_register(T_REFIPB, 4095);
    wait_landed();
    foreach (banks[index]) opened[index] = read_line(0, index, line_at(0, banks[index], PRIORITY_ROW, 15));
    foreach (opened[index]) wait_read(opened[index]);

    aged_read_case();
    urgent_read_case();
    aged_read_behind_batch();
    set_register(T_REFIPB, REGISTER_RESET[T_REFIPB]);
    wait_landed();
  endtask

  // A row miss in bank 5, held by the drain and by the queued write hits to the bank's open row, sits in entry 9. The
  // reads in entries 0 to 8 are past the cap and issue before it is, so it is then the only aged read. It enters the
  // channel 3 cycles after its AR and is marked aged at most 17 x AGE_CAP cycles later. From then on it goes first. Its
  // PRE waits at most T_WR after the bank's last WR, its RD follows after T_RP and T_RCD, and T_WTR has passed by then
  // unless it is the longer. With the intake, pick, DFI and phase cycles of HIT_ALLOWANCE the bound from the AR is
  //   17 x AGE_CAP + max(T_WR + T_RP + T_RCD, T_WTR) + HIT_ALLOWANCE,
  // 349 cycles at the reset values.
  task automatic aged_read_case();
    axi_burst older[$];
    axi_burst aged;
    line_t    line;
    line_t    older_line;
    int       age_cap;
    int       row_time;
    longint   bound;
    longint   waited;
    age_cap = config_mirror.in_force(AGE_CAP, cycle);
    row_time = config_mirror.in_force(T_WR, cycle) + config_mirror.in_force(T_RP, cycle) + config_mirror.in_force(T_RCD, cycle);
    if (config_mirror.in_force(T_WTR, cycle) > row_time) row_time = config_mirror.in_force(T_WTR, cycle);
    bound = 17 * age_cap + row_time + HIT_ALLOWANCE;
    line = line_at(0, 5, PRIORITY_ROW + 1, 0);
    start_priority_writes();

    for (int index = 0; index < 9; index++) older.push_back(read_line(0, index, line_at(0, 2, PRIORITY_ROW, index)));
    while (older[$].handshake_cycle < 0) @(posedge clk_mc);

    // The older reads are past the cap 16 x AGE_CAP cycles after they arrive and then take about 50 cycles to issue.
    // Sending the miss 10 x AGE_CAP cycles after them keeps both margins near 100 cycles at the reset value.
    wait_cycles(10 * age_cap);
    aged = read_line(0, 9, line);
    while (aged.handshake_cycle < 0) @(posedge clk_mc);
    while (!dram_last_rd.exists(line) && cycle < aged.handshake_cycle + 2 * bound) @(posedge clk_mc);
    priority_stop = 1;
    wait_read(aged);
    wait_idle();

    if (!dram_last_rd.exists(line)) return;
    waited = dram_last_rd[line] - aged.handshake_cycle;
    $display("read priority: the aged row miss in read entry 9 reached the DRAM %0d cycles after its AR (at most %0d)",
             waited, bound);
    if (waited > bound) begin
      report_error($sformatf("a row miss past the age cap, in read entry 9 under a write drain, reached the DRAM %0d cycles after its AR (at most %0d)",
                             waited, bound));
    end
    check_entry("aged row miss", 9, older, aged);
    foreach (older[index]) begin
      older_line = older[index].reads[0].line;
      if (dram_last_rd[older_line] >= aged.handshake_cycle + 16 * age_cap) begin
        report_error($sformatf("set-up: the read of %s issued after the row miss in entry 9 could be past the cap",
                               line_text(older_line)));
      end
    end
  endtask

  // A row hit in bank 13 sits in entry 13, held by the drain. An 8-byte write to its line then waits on it, which makes
  // the read due at once. The write enters the channel before its B, the other writes stop within two cycles, and the
  // RD follows the last WR by T_WTR, so it must reach the DRAM within T_WTR + HIT_ALLOWANCE cycles of the B. The write
  // takes write entry 12, the first of bank group 3. T_WTR is raised to 63 so that a read of the line sent after the B
  // still finds the write queued and makes it due as well. The first read must return the old bytes all the same.
  task automatic urgent_read_case();
    axi_burst older[$];
    axi_burst urgent;
    axi_burst write;
    axi_burst later;
    line_t    line;
    longint   first_rd;
    longint   bound;
    longint   waited;
    set_register(T_WTR, 63);
    wait_landed();
    bound = config_mirror.in_force(T_WTR, cycle) + HIT_ALLOWANCE;
    line = line_at(0, 13, PRIORITY_ROW, 3);
    start_priority_writes();

    for (int index = 0; index < 13; index++) older.push_back(read_line(0, index, line_at(0, 2, PRIORITY_ROW, index)));
    urgent = read_line(0, 13, line);
    while (urgent.handshake_cycle < 0) @(posedge clk_mc);
    wait_cycles(queue_delay);

    agents[1].hazard_hold = 0;
    write = new_burst(1, 1, 60, address_of_line(line) + 8, 0, 3, BURST_INCR);
    fill_write(write, 0);
    send(write);
    wait_write(write);
    agents[1].hazard_hold = 1;
    later = read_line(1, 61, line);

    while (!dram_rd_count.exists(line) && cycle < write.b_cycle + 2 * 16 * config_mirror.in_force(AGE_CAP, cycle)) begin
      @(posedge clk_mc);
    end
    first_rd = dram_rd_count.exists(line) ? dram_last_rd[line] : -1;
    priority_stop = 1;
    wait_read(urgent);
    wait_read(later);
    wait_idle();
    if (first_rd < 0 && dram_rd_count.exists(line)) first_rd = dram_last_rd[line];
    if (first_rd < 0) return;

    waited = first_rd - write.b_cycle;
    $display("read priority: the read in read entry 13 reached the DRAM %0d cycles after the B of the write behind it (at most %0d)",
             waited, bound);
    if (first_rd <= write.b_cycle) begin
      report_error($sformatf("set-up: the read of %s issued before the write behind it had its B", line_text(line)));
    end else if (waited > bound) begin
      report_error($sformatf("a read in read entry 13 that a write waits on reached the DRAM %0d cycles after the write's B, in a drain (at most %0d)",
                             waited, bound));
    end
    check_entry("read that a write waits on", 13, older, urgent);
    set_register(T_WTR, REGISTER_RESET[T_WTR]);
    wait_landed();
  endtask

  // A row hit in bank 2 sits in entry 9, behind nine reads of the bank that the drain holds until they are past the cap.
  // A write to another row of bank 5 follows the nine reads and is in the channel before the read arrives, which its B
  // shows. The write hits to the bank's open row hold it, and then the nine reads' batch, so its PRE, T_RP and T_RCD of
  // 63 put its WR more than 120 cycles after that batch. It is past the cap by then and forms a batch of its own, and the
  // read in entry 9 is past the cap while that batch lasts. From then on no WR of a younger write may issue until the
  // read has reached the DRAM, which the DRAM model checks for every read of the case. Each port keeps at most six writes
  // without their B, so that the write enters soon after its AW, and WR_LOW 0 keeps the drain going.
  task automatic aged_read_behind_batch();
    axi_burst older[$];
    axi_burst miss;
    axi_burst aged;
    line_t    line;
    line_t    miss_line;
    int       age_cap;
    longint   past_cap;
    set_register(T_RP, 63);
    set_register(T_RCD, 63);
    set_register(WR_HIGH, 4);
    set_register(WR_LOW, 0);
    wait_landed();
    age_cap = config_mirror.in_force(AGE_CAP, cycle);
    line = line_at(0, 2, PRIORITY_ROW, 25);
    miss_line = line_at(0, 5, PRIORITY_ROW + 2, 0);
    priority_pending = 6;
    start_priority_writes();
    cap_check = 1;

    for (int index = 0; index < 9; index++) older.push_back(read_line(0, index, line_at(0, 2, PRIORITY_ROW, 16 + index)));
    miss = write_line(0, 20, miss_line);
    while (older[$].handshake_cycle < 0 || miss.b_cycle < 0) @(posedge clk_mc);
    while (cycle < older[$].handshake_cycle + 5 * age_cap) @(posedge clk_mc);
    aged = read_line(0, 9, line);
    while (aged.handshake_cycle < 0) @(posedge clk_mc);
    while (!dram_last_rd.exists(line) && cycle < aged.handshake_cycle + 4 * 17 * age_cap) @(posedge clk_mc);
    priority_stop = 1;
    wait_read(aged);
    wait_idle();
    cap_check = 0;
    capped_read_ar.delete();
    priority_pending = 1000;

    if (dram_last_rd.exists(line) && dram_last_wr.exists(miss_line)) begin
      past_cap = aged.handshake_cycle + 17 * age_cap + CAP_CHECK_LATE;
      $display("read priority: the read in read entry 9 was past the cap by cycle %0d and reached the DRAM at cycle %0d, the aged write at cycle %0d",
               past_cap, dram_last_rd[line], dram_last_wr[miss_line]);
      check_entry("read behind an aged write", 9, older, aged);
      if (dram_last_wr[miss_line] <= past_cap) begin
        report_error($sformatf("set-up: the write of %s reached the DRAM at cycle %0d, before the read in entry 9 was past the cap",
                               line_text(miss_line), dram_last_wr[miss_line]));
      end
    end
    set_register(T_RP, REGISTER_RESET[T_RP]);
    set_register(T_RCD, REGISTER_RESET[T_RCD]);
    set_register(WR_HIGH, REGISTER_RESET[WR_HIGH]);
    set_register(WR_LOW, REGISTER_RESET[WR_LOW]);
    wait_landed();
  endtask

  // Reads to two rows per bank, so that hits queue behind misses; the DRAM model checks every PRE
  // Every read of a row-checked phase must have reached the DRAM with its own RD
  task automatic check_reads_served();
    int left = 0;
    foreach (pending_read_ar[line]) left += pending_read_ar[line].size();
    if (left != 0) report_error($sformatf("%0d line reads of a reads-only phase never reached the DRAM as their own RD", left));
    pending_read_ar.delete();
  endtask

  task automatic row_hit_stream(int cycles);
    longint stop;
    wait_written();
    pending_read_ar.delete();
    row_check = 1;
    order_check = 1;
    agents[0].read_limit = 16;
    agents[1].read_limit = 16;
    stop = cycle + cycles;
    while (cycle < stop) begin
      for (int port = 0; port < 2; port++) begin
        if (agents[port].ar_queue.size() < 3) begin
          void'(read_line(port, random_below(16), line_at(random_below(8), random_below(4) * 4, 18'h300 + random_below(2),
                                                          random_below(32))));
        end
      end
      @(posedge clk_mc);
    end
    wait_idle();
    check_reads_served();
    row_check = 0;
    order_check = 0;
    clear_order();
    agents[0].read_limit = 1000;
    agents[1].read_limit = 1000;
  endtask

  // WRITE HITS
  // Channel 3 gets writes alone, so every write is served in a drain that starts because no read is waiting. Writes are
  // then the current direction, and a queued write hit keeps its row open against every PRE but that of an entry past
  // the age cap or of a forced refresh. Bank 8 holds row R and nine banks of the other groups hold row R + 1. Hits to
  // those nine issue four cycles apart and keep a later hit to bank 8 queued for longer than T_WR. They take three
  // entries of each other group's share of the write queue, so no group is full.
  localparam int WRITE_HIT_CHANNEL = 3;
  localparam int WRITE_HIT_ROW = 18'h2C0;

  longint hit_bank_pre[$];                // PRE and ACT cycles of bank 8 while watched
  longint hit_bank_act[$];
  bit     hit_bank_watched;

  // Row R of bank 8 for index 0, row R + 1 of banks 0, 1, 2, 4, 5, 6, 12, 13 and 14 for 1 to 9
  function automatic line_t write_hit_line(int index, int column);
    int banks[10] = '{8, 0, 1, 2, 4, 5, 6, 12, 13, 14};
    return line_at(WRITE_HIT_CHANNEL, banks[index], index == 0 ? WRITE_HIT_ROW : WRITE_HIT_ROW + 1, column);
  endfunction

  task automatic open_hit_rows(int column);
    axi_burst writes[10];
    foreach (writes[index]) writes[index] = write_line(index % 2, 80 + index, write_hit_line(index, column));
    foreach (writes[index]) wait_write(writes[index]);
    wait_written();
  endtask

  // Set-up: no bank has had a PRE since its row was written
  task automatic check_rows_open(string name, int column);
    line_t line;
    for (int index = 0; index < 10; index++) begin
      line = write_hit_line(index, column);
      if (!dram_last_wr.exists(line) || dram_last_pre[WRITE_HIT_CHANNEL][bank_of(line)] > dram_last_wr[line]) begin
        report_error($sformatf("%s, set-up: the row of %s is not open", name, line_text(line)));
      end
    end
  endtask

  task automatic watch_hit_bank();
    longint pre = dram_last_pre[WRITE_HIT_CHANNEL][8];
    longint act = dram_last_act[WRITE_HIT_CHANNEL][8];
    hit_bank_pre.delete();
    hit_bank_act.delete();
    while (hit_bank_watched) begin
      @(posedge clk_mc);
      if (dram_last_pre[WRITE_HIT_CHANNEL][8] != pre) begin
        pre = dram_last_pre[WRITE_HIT_CHANNEL][8];
        hit_bank_pre.push_back(pre);
      end
      if (dram_last_act[WRITE_HIT_CHANNEL][8] != act) begin
        act = dram_last_act[WRITE_HIT_CHANNEL][8];
        hit_bank_act.push_back(act);
      end
    end
  endtask

  task automatic start_hit_watch();
    hit_bank_watched = 1;
    fork
      watch_hit_bank();
    join_none
  endtask

  task automatic stop_hit_watch();
    hit_bank_watched = 0;
    wait_cycles(2);
  endtask

  // Commands of bank 8 after one cycle and before another
  function automatic int count_between(longint times[$], longint earliest, longint latest);
    int count = 0;
    foreach (times[index]) begin
      if (times[index] > earliest && times[index] < latest) count++;
    end
    return count;
  endfunction

  function automatic longint first_after(longint times[$], longint after);
    foreach (times[index]) begin
      if (times[index] > after) return times[index];
    end
    return -1;
  endfunction

  task automatic test_write_hits();
    bit [1:0] chosen;
    cycle_limit = 8000;
    power_on_reset();
    if (!$value$plusargs("cases=%h", chosen)) chosen = '1;
    write_hit_cases(chosen);
  endtask

  // Refreshes fall due every T_REFIPB cycles from a release of rst_mc_n, so each case resets the design once its own
  // T_REFIPB has landed. The count then starts from the recovery's eight REFPBs, and the next one goes to bank 8.
  task automatic restart_refresh_count(int interval);
    set_register(T_REFIPB, interval);
    set_register(AGE_CAP, 255);
    wait_landed();
    assert_mc_reset();
    wait_cycles(RESET_CYCLES);
    release_mc_reset();
  endtask

  task automatic write_hit_cases(bit [1:0] chosen);
    if (chosen[0]) write_hit_against_refresh();
    if (chosen[1]) write_hit_against_miss();
    set_register(T_REFIPB, REGISTER_RESET[T_REFIPB]);
    set_register(AGE_CAP, REGISTER_RESET[AGE_CAP]);
    wait_landed();
  endtask

  // W1 and W2 hit bank 8, with nine hits to the other banks between them, while three refreshes are owed, none is
  // forced and the next REFPB goes to bank 8. W2 is queued before T_WR has passed after W1's WR, so the PRE for that
  // REFPB must wait for W2's WR. At T_REFIPB 100 the rows are opened while the recovery's eight refreshes are still
  // paid ahead, before 8 x T_REFIPB, and at 11 x T_REFIPB three are owed.
  task automatic write_hit_against_refresh();
    axi_burst first;
    axi_burst second;
    line_t    first_line;
    line_t    second_line;
    longint   start;
    longint   first_wr;
    longint   second_wr;
    longint   closed;
    longint   interval;
    int       write_recovery;
    int       forced;
    restart_refresh_count(100);
    interval = config_mirror.in_force(T_REFIPB, cycle);
    write_recovery = config_mirror.in_force(T_WR, cycle);

    open_hit_rows(0);
    if (cycle > mc_release_cycle + 8 * interval) begin
      report_error($sformatf("write hit against a refresh, set-up: the rows were open only %0d cycles after the release",
                             cycle - mc_release_cycle));
    end
    while (cycle < mc_release_cycle + 11 * interval) @(posedge clk_mc);
    check_rows_open("write hit against a refresh", 0);

    // W1, then nine hits and W2 from both ports at once
    forced = stats[WRITE_HIT_CHANNEL].forced_refreshes;
    first_line = write_hit_line(0, 1);
    second_line = write_hit_line(0, 2);
    start = cycle;
    start_hit_watch();
    first = write_line(0, 90, first_line);
    for (int index = 1; index < 10; index++) void'(write_line(index % 2, 90 + index, write_hit_line(index, 1)));
    second = write_line(0, 100, second_line);
    wait_first_wr(first_line, start, 2000, first_wr);
    wait_first_wr(second_line, start, 2000, second_wr);
    stop_hit_watch();
    wait_idle();
    if (first_wr < 0 || second_wr < 0) begin
      report_error($sformatf("write hit against a refresh: W1 or W2 has no WR within 2000 cycles (cycles %0d and %0d)",
                             first_wr, second_wr));
      drain_and_check();
      return;
    end

    $display("write hits: W1's WR at cycle %0d, W2's at cycle %0d, %0d cycles after its AW, %0d PRE of bank 8 between them",
             first_wr, second_wr, second_wr - second.handshake_cycle, count_between(hit_bank_pre, first_wr, second_wr));
    if (second.b_cycle + 4 > first_wr + write_recovery) begin
      report_error($sformatf("write hit against a refresh, set-up: W2's B at cycle %0d is too late to hold the PRE after W1's WR at cycle %0d",
                             second.b_cycle, first_wr));
    end
    if (stats[WRITE_HIT_CHANNEL].forced_refreshes != forced) begin
      report_error("write hit against a refresh, set-up: a refresh was forced during the case");
    end
    closed = first_after(hit_bank_pre, first_wr);
    if (closed >= 0 && closed < second_wr) begin
      report_error($sformatf("write hit against a refresh: PRE of bank 8 at cycle %0d, %0d cycles after W1's WR, closed row %0h while W2 (%s, B at cycle %0d) was queued in a drain with no read waiting and no refresh forced. W2's WR came at cycle %0d, %0d cycles after its AW",
                             closed, closed - first_wr, WRITE_HIT_ROW, line_text(second_line), second.b_cycle, second_wr,
                             second_wr - second.handshake_cycle));
    end
    drain_and_check();
  endtask

  // H hits bank 8 behind nine hits to the other banks, and M, a miss to row R + 7 of bank 8, has its AW handshake 18
  // cycles after H's, while H still waits for the nine. H is the older entry and a hit of the current direction, so
  // M's PRE waits for H's WR, and bank 8 gets exactly one PRE and one ACT for M. After a reset at T_REFIPB 4095 the
  // recovery's refreshes are paid ahead for the whole case.
  task automatic write_hit_against_miss();
    axi_burst hit;
    axi_burst miss;
    line_t    hit_target;
    line_t    miss_target;
    longint   start;
    longint   hit_wr;
    longint   miss_wr;
    longint   closed;
    int       precharges;
    int       activates;
    restart_refresh_count(4095);
    open_hit_rows(3);
    check_rows_open("write hit against a younger miss", 3);

    hit_target = write_hit_line(0, 4);
    miss_target = line_at(WRITE_HIT_CHANNEL, 8, WRITE_HIT_ROW + 7, 0);
    start = cycle;
    start_hit_watch();
    for (int index = 1; index < 10; index++) void'(write_line(index % 2, 80 + index, write_hit_line(index, 4)));
    hit = write_line(0, 90, hit_target);

    // An AW is driven on the next falling edge and completes on the rising edge after it. The short delay lets the
    // cycle count settle after each edge.
    while (hit.handshake_cycle < 0) @(posedge clk_mc);
    while (cycle < hit.handshake_cycle + 17) begin
      @(posedge clk_mc);
      #0.1;
    end
    miss = write_line(0, 91, miss_target);
    wait_first_wr(hit_target, start, 2000, hit_wr);
    wait_first_wr(miss_target, start, 2000, miss_wr);
    stop_hit_watch();
    wait_idle();
    if (hit_wr < 0 || miss_wr < 0) begin
      report_error($sformatf("write hit against a younger miss: H or M has no WR within 2000 cycles (cycles %0d and %0d)",
                             hit_wr, miss_wr));
      drain_and_check();
      return;
    end

    closed = first_after(hit_bank_pre, hit.handshake_cycle);
    precharges = count_between(hit_bank_pre, hit.handshake_cycle, miss_wr);
    activates = count_between(hit_bank_act, hit.handshake_cycle, miss_wr);
    $display("write hits: H's AW at cycle %0d and WR at %0d, M's AW at %0d and WR at %0d, %0d PRE and %0d ACT of bank 8 between",
             hit.handshake_cycle, hit_wr, miss.handshake_cycle, miss_wr, precharges, activates);
    if (hit.b_cycle >= miss.handshake_cycle || miss.b_cycle >= hit_wr) begin
      report_error($sformatf("write hit against a younger miss, set-up: M (AW %0d, B %0d) was not queued behind H (B %0d, WR %0d)",
                             miss.handshake_cycle, miss.b_cycle, hit.b_cycle, hit_wr));
    end
    if (closed >= 0 && closed < hit_wr) begin
      report_error($sformatf("write hit against a younger miss: PRE of bank 8 at cycle %0d for M (%s, AW at cycle %0d) closed row %0h while the older write hit H (%s) was queued. H's WR came at cycle %0d",
                             closed, line_text(miss_target), miss.handshake_cycle, WRITE_HIT_ROW, line_text(hit_target),
                             hit_wr));
    end
    if (precharges != 1 || activates != 1) begin
      report_error($sformatf("write hit against a younger miss: bank 8 got %0d PRE and %0d ACT between H's AW and M's WR at cycle %0d, where M needs one of each",
                             precharges, activates, miss_wr));
    end
    drain_and_check();
  endtask

  // MODEL COUNTEREXAMPLES
  // The cases of tests/cases/model_counterexamples.rst. Each case gets its own rows, so that line A starts from its
  // preset contents; channel, bank and column follow the document.

  line_t      case_a;
  line_t      case_b;
  int         case_row;
  bit         stream_on;
  line_data_t case_a_now;                 // what line A must hold once every write so far is in

  task automatic case_lines(int index, int bank = 0);
    case_row = 16 * index;
    case_a = line_at(0, bank, case_row, 0);
    case_b = line_at(0, bank, case_row + 1, 0);
    case_a_now = initial_line(case_a);
  endtask

  function automatic line_t stream_line(int k);
    return line_at(0, 1, case_row, k);
  endfunction

  function automatic line_t copy_line(int k);
    return line_at(4, 0, case_row, k);
  endfunction

  // A pattern that differs in every byte from the line's present contents and from a second pattern
  function automatic line_data_t pattern(line_data_t unlike, line_data_t other);
    line_data_t value = {random64(), random64(), random64(), random64(), random64(), random64(), random64(), random64()};
    for (int index = 0; index < 64; index++) begin
      while (value[index * 8 +: 8] == unlike[index * 8 +: 8] || value[index * 8 +: 8] == other[index * 8 +: 8]) begin
        value[index * 8 +: 8] += 8'd1;
      end
    end
    return value;
  endfunction

  function automatic axi_burst full_write(int port, bit [7:0] id, line_t line, line_data_t data);
    axi_burst burst = new_burst(port, 1, id, address_of_line(line), 1, 5, BURST_INCR);
    burst.wdata.push_back(data[255:0]);
    burst.wdata.push_back(data[511:256]);
    burst.wstrb.push_back('1);
    burst.wstrb.push_back('1);
    send(burst);
    return burst;
  endfunction

  // One 8-byte beat at byte 0 of the line
  function automatic axi_burst partial_write(int port, bit [7:0] id, line_t line, line_data_t data);
    axi_burst burst = new_burst(port, 1, id, address_of_line(line), 0, 3, BURST_INCR);
    burst.wdata.push_back(data[255:0]);
    burst.wstrb.push_back(32'h0000_00FF);
    send(burst);
    return burst;
  endfunction

  function automatic line_data_t with_partial(line_data_t old, line_data_t data);
    return {old[511:64], data[63:0]};
  endfunction

  task automatic expect_line(string name, axi_burst read, line_data_t expected, bit before_cap);
    line_data_t seen;
    wait_read(read);
    if (read.rdata.size() != 2) return;
    seen = {read.rdata[1], read.rdata[0]};
    if (seen != expected) begin
      report_error($sformatf("%s: read of %s returned %h, expected %h", name, line_text(read.reads[0].line), seen, expected));
    end
    if (before_cap && read.done_cycle - read.handshake_cycle >= 4080) begin
      report_error($sformatf("%s: read of A took %0d cycles, which needs the age cap", name, read.done_cycle - read.handshake_cycle));
    end
  endtask

  // Port 1 reads S1 to S31 in every cycle that arready allows
  task automatic read_stream_s();
    int k = 1;
    while (stream_on) begin
      if (agents[1].ar_queue.size() == 0) begin
        void'(read_line(1, 40 + k % 8, stream_line(k)));
        k = k == 31 ? 1 : k + 1;
      end
      @(posedge clk_mc);
    end
  endtask

  task automatic settle();
    stream_on = 0;
    wait_idle();
    wait_written();
    wait_cycles(40);
  endtask

  task automatic case_copy_races_release();
    line_data_t p1;
    axi_burst   write;
    axi_burst   reads[60];
    int         k = 1;
    case_lines(0);
    p1 = pattern(case_a_now, case_a_now);
    write = full_write(0, 1, case_a, p1);
    wait_write(write);
    foreach (reads[index]) reads[index] = read_line(1, 2, case_a);
    while (reads[59].done_cycle < 0 && !finished) begin
      if (agents[0].aw_queue.size() < 2) begin
        void'(full_write(0, 3 + k % 4, copy_line(k), pattern(initial_line(copy_line(k)), p1)));
        k = k == 31 ? 1 : k + 1;
      end
      @(posedge clk_mc);
    end
    foreach (reads[index]) expect_line("copy_races_release", reads[index], p1, 0);
    settle();
  endtask

  task automatic case_full_then_partial_drain();
    line_data_t p1;
    line_data_t p2;
    axi_burst   write;
    axi_burst   reads[60];
    case_lines(1);
    p1 = pattern(case_a_now, case_a_now);
    p2 = pattern(case_a_now, p1);
    write = full_write(0, 1, case_a, p1);
    wait_write(write);
    write = partial_write(0, 1, case_a, p2);
    wait_write(write);
    foreach (reads[index]) reads[index] = read_line(1, 2, case_a);
    foreach (reads[index]) expect_line("full_then_partial_drain", reads[index], with_partial(p1, p2), 0);
    settle();
  endtask

  task automatic case_store_load(string name, int index, bit stream, bit two_stores);
    line_data_t p1;
    line_data_t p2;
    line_data_t expected;
    axi_burst   write;
    axi_burst   read;
    case_lines(index);
    p1 = pattern(case_a_now, case_a_now);
    p2 = pattern(case_a_now, p1);
    expected = case_a_now;
    stream_on = stream;
    if (stream) begin
      fork
        read_stream_s();
      join_none
      wait_cycles(50);
    end
    if (two_stores) begin
      write = full_write(0, 1, case_a, p1);
      wait_write(write);
      expected = p1;
    end
    write = partial_write(0, 1, case_a, p2);
    wait_write(write);
    read = read_line(0, 2, case_a);
    expect_line(name, read, with_partial(expected, p2), 1);
    settle();
  endtask

  // Run in bank 0 and again in bank 12, since each bank group keeps its own part of the write queue
  task automatic case_load_stores_in_drain();
    case_load_stores_in_bank(0);
    case_load_stores_in_bank(12);
  endtask

  task automatic case_load_stores_in_bank(int bank);
    line_data_t p1;
    line_data_t p2;
    axi_burst   first;
    axi_burst   second;
    axi_burst   full;
    axi_burst   partial;
    case_lines(5, bank);
    p1 = pattern(case_a_now, case_a_now);
    p2 = pattern(case_a_now, p1);
    set_register(WR_HIGH, 2);
    set_register(WR_LOW, 1);
    wait_landed();
    first = read_line(0, 1, case_b);
    wait_read(first);

    agents[0].hazard_hold = 0;
    first = read_line(1, 2, case_a);
    while (first.handshake_cycle < 0) @(posedge clk_mc);
    full = full_write(0, 3, case_a, p1);
    partial = partial_write(0, 3, case_a, p2);
    wait_write(full);
    wait_write(partial);
    expect_line("load_stores_in_drain", first, case_a_now, 1);
    agents[0].hazard_hold = 1;
    second = read_line(1, 2, case_a);
    expect_line("load_stores_in_drain", second, with_partial(p1, p2), 1);
    settle();
    set_register(WR_HIGH, REGISTER_RESET[WR_HIGH]);
    set_register(WR_LOW, REGISTER_RESET[WR_LOW]);
    wait_landed();
  endtask

  // Sweeps: a read of A placed 0 to 40 cycles after a write's B, or a write placed 0 to 40 cycles after a read's AR
  task automatic case_copy_at_write_issue();
    line_data_t p1;
    axi_burst   write;
    axi_burst   read;
    case_lines(6);
    for (int offset = 0; offset <= 40; offset++) begin
      p1 = pattern(case_a_now, case_a_now);
      write = full_write(0, 1, case_a, p1);
      wait_write(write);
      while (cycle + 1 < write.b_cycle + offset) @(posedge clk_mc);
      read = read_line(1, 2, case_a);
      expect_line("copy_at_write_issue", read, p1, 0);
      case_a_now = p1;
      settle();
    end
  endtask

  task automatic case_load_at_write_issue();
    line_data_t p2;
    axi_burst   write;
    axi_burst   read;
    case_lines(7);
    read = read_line(0, 1, case_a);
    wait_read(read);
    for (int offset = 0; offset <= 40; offset++) begin
      p2 = pattern(case_a_now, case_a_now);
      write = partial_write(0, 3, case_a, p2);
      wait_write(write);
      while (cycle + 1 < write.b_cycle + offset) @(posedge clk_mc);
      read = read_line(1, 2, case_a);
      case_a_now = with_partial(case_a_now, p2);
      expect_line("load_at_write_issue", read, case_a_now, 1);
      settle();
    end
  endtask

  task automatic case_store_at_read_issue();
    line_data_t p2;
    line_data_t seen;
    axi_burst   write;
    axi_burst   read;
    axi_burst   after;
    case_lines(8);
    read = read_line(0, 1, case_a);
    wait_read(read);
    agents[0].hazard_hold = 0;
    for (int offset = 0; offset <= 40; offset++) begin
      p2 = pattern(case_a_now, case_a_now);
      read = read_line(1, 2, case_a);
      read.later_writes_free = 1;
      while (read.handshake_cycle < 0) @(posedge clk_mc);
      while (cycle + 1 < read.handshake_cycle + offset) @(posedge clk_mc);
      write = partial_write(0, 3, case_a, p2);
      wait_write(write);
      wait_read(read);
      if (read.rdata.size() == 2) begin
        seen = {read.rdata[1], read.rdata[0]};
        if (seen != case_a_now && seen != with_partial(case_a_now, p2)) begin
          report_error($sformatf("store_at_read_issue: read of A returned %h, neither the old nor the new line", seen));
        end
      end
      case_a_now = with_partial(case_a_now, p2);
      after = read_line(1, 2, case_a);
      expect_line("store_at_read_issue", after, case_a_now, 1);
      settle();
    end
    agents[0].hazard_hold = 1;
  endtask

  task automatic case_copy_with_read_issue();
    line_data_t p1;
    axi_burst   write;
    axi_burst   read;
    case_lines(9);
    p1 = pattern(case_a_now, case_a_now);
    stream_on = 1;
    fork
      read_stream_s();
    join_none
    wait_cycles(50);
    for (int repeat_index = 0; repeat_index < 200 && !finished; repeat_index++) begin
      write = full_write(0, 1, case_a, p1);
      wait_write(write);
      read = read_line(0, 2, case_a);
      expect_line("copy_with_read_issue", read, p1, 0);
      if (read.done_cycle < 0) break;
    end
    settle();
  endtask

  // COPY BYPASS
  // Port 1 reads lines of an open row in one channel, then a queued full-line write's line C of another channel, so that
  // C's copy reaches the return path while the bursts ahead of it are launched. The writes go to a row of a bank whose
  // other row was opened just before, and T_RAS 127, T_RP 63 and T_RCD 63 keep them queued for about 250 cycles, so
  // that C is answered by a copy at every distance of the sweep.

  int copy_case;                          // picks each case's channels, banks and rows

  // Returns 0 when C is never answered, since port 1 then answers nothing more
  task automatic copy_bypass_case(int dram_reads, bit copy_ahead, int distance, output bit answered);
    int       serial;
    int       channel;
    int       bank;
    int       read_channel;
    int       read_bank;
    int       row;
    string    name;
    line_t    line_b;
    line_t    line_c;
    axi_burst openers[2];
    axi_burst write_b;
    axi_burst write_c;
    axi_burst ahead[$];
    axi_burst read_c;
    longint   free_from;
    longint   latency;
    answered = 1;
    serial = copy_case++;
    channel = serial % 8;
    bank = (serial / 8) % 16;
    read_channel = (channel + 2) % 8;
    read_bank = (bank + 8) % 16;
    row = 18'h2800 + 2 * serial;
    name = $sformatf("copy bypass behind %0d DRAM reads%s, d %0d", dram_reads, copy_ahead ? " and a copy" : "", distance);
    line_b = line_at(channel, bank, row + 1, 0);
    line_c = line_at(channel, bank, row + 1, 1);

    // Open both rows; the writes then wait for T_RAS, T_RP and T_RCD
    openers[0] = read_line(0, 20, line_at(channel, bank, row, 31));
    openers[1] = read_line(0, 21, line_at(read_channel, read_bank, row, 0));
    wait_cycles(12);
    if (copy_ahead) write_b = write_line(0, 22, line_b);
    write_c = write_line(0, 23, line_c);
    if (copy_ahead) wait_write(write_b, 300);
    wait_write(write_c, 300);
    foreach (openers[index]) wait_read(openers[index], 400);
    if (write_c.b_cycle < 0 || openers[0].done_cycle < 0 || openers[1].done_cycle < 0) begin
      answered = 0;
      return;
    end

    // Reads of the open row, B in the next cycle, and C d cycles after the last of them
    for (int index = 0; index < dram_reads; index++) begin
      ahead.push_back(read_line(1, 1, line_at(read_channel, read_bank, row, 1 + index)));
    end
    if (copy_ahead) ahead.push_back(read_line(1, 2, line_b));
    while (ahead[$].handshake_cycle < 0 || cycle < ahead[$].handshake_cycle + distance - 2) @(posedge clk_mc);
    read_c = read_line(1, 3, line_c);
    wait_read(read_c, 400);
    if (read_c.done_cycle < 0) begin
      report_error($sformatf("%s: port 1 accepted the read of C (%s) in cycle %0d and returned no beat of it", name,
                             line_text(line_c), read_c.handshake_cycle));
      answered = 0;
      return;
    end
    foreach (ahead[index]) wait_read(ahead[index], 400);
    if (read_c.handshake_cycle - ahead[$].handshake_cycle != distance) begin
      report_error($sformatf("%s: set-up: C's AR came %0d cycles after the AR before it", name,
                             read_c.handshake_cycle - ahead[$].handshake_cycle));
    end
    if (dram_rd_count.exists(line_c) || (dram_last_wr.exists(line_c) && dram_last_wr[line_c] < read_c.handshake_cycle)) begin
      report_error($sformatf("%s: set-up: C's write had left its queue, so the read was not answered by a copy", name));
    end

    // The copy latency holds from C's AR, or from the last beat of a burst that went ahead of it on the R channel
    free_from = read_c.handshake_cycle;
    foreach (ahead[index]) begin
      if (ahead[index].done_cycle < read_c.first_r_cycle && ahead[index].done_cycle > free_from) free_from = ahead[index].done_cycle;
    end
    latency = read_c.first_r_cycle - 1 - free_from;
    $display("%s: C's first beat %0d cycles after its AR, %0d after the R channel was free", name,
             read_c.first_r_cycle - 1 - read_c.handshake_cycle, latency);
    if (latency > 10) begin
      report_error($sformatf("%s: C raised rvalid %0d cycles after its AR, %0d after the R channel was free (at most 10)", name,
                             read_c.first_r_cycle - 1 - read_c.handshake_cycle, latency));
    end
  endtask

  task automatic test_copy_bypass();
    bit       answered = 1;
    bit [1:0] chosen;
    axi_burst probe;
    cycle_limit = 30000;
    power_on_reset();
    set_register(T_RCD, 63);
    set_register(T_RP, 63);
    set_register(T_RAS, 127);
    wait_landed();
    if (!$value$plusargs("cases=%h", chosen)) chosen = '1;
    for (int distance = 20; distance <= 90 && answered && chosen[0]; distance++) copy_bypass_case(3, 1, distance, answered);
    for (int distance = 44; distance <= 60 && answered && chosen[1]; distance++) copy_bypass_case(4, 0, distance, answered);
    if (!answered) return;
    $display("copy bypass: %0d cases, every C answered", copy_case);

    // Port 1 still answers
    probe = read_line(1, 4, line_at(5, 3, 18'h27FF, 0));
    wait_read(probe, 400);
    drain_and_check();
  endtask

  // STATUS FROM POWER-UP
  // Both resets are low from power-up, and preset_n is released while rst_mc_n stays low. No register is written.

  task automatic status_read(output bit [31:0] value, output longint end_cycle);
    apb_request request = new;
    request.address = STATUS * 4;
    apb.queue.push_back(request);
    while (!request.done) @(posedge pclk);
    value = request.read_data;
    end_cycle = request.end_cycle;
  endtask

  task automatic test_status_reset();
    cycle_limit = 3000;
    status_from_power_up();
  endtask

  // Also the start of the reset_apb run, in place of its power-on reset
  task automatic status_from_power_up();
    bit [31:0] value;
    longint    read_end;
    longint    preset_release;
    longint    deadline;
    longint    first_one = -1;
    int        reads;
    wait_cycles(RESET_CYCLES);
    @(negedge pclk);
    preset_n = 1'b1;
    apb_in_reset = 0;
    preset_release = cycle;

    // No copy can land while rst_mc_n is low
    while (cycle < preset_release + 400) begin
      status_read(value, read_end);
      reads++;
      if (value !== 0) begin
        report_error($sformatf("STATUS read %0h in cycle %0d, %0d cycles after preset_n rose, while rst_mc_n is low (expected 0)",
                               value, read_end, read_end - preset_release));
      end
    end
    $display("status reset: %0d STATUS reads while rst_mc_n is low", reads);

    // The reload after the release lands within 8 pclk and 8 clk_mc cycles, and nothing clears STATUS after that
    @(negedge clk_mc);
    rst_mc_n = 1'b1;
    mc_in_reset = 0;
    mc_release_cycle = cycle;
    config_mirror.on_mc_release();
    power_on = 0;
    last_progress_cycle = cycle;
    deadline = mc_release_cycle + config_mirror.landing_cycles();
    while (cycle < deadline + 100) begin
      status_read(value, read_end);
      if (value === 1 && first_one < 0) first_one = read_end;
      if (value !== 1 && first_one >= 0) begin
        report_error($sformatf("STATUS read %0h in cycle %0d after reading 1 in cycle %0d", value, read_end, first_one));
      end
      if (value !== 1 && read_end >= deadline + 10) begin
        report_error($sformatf("STATUS read %0h in cycle %0d, %0d cycles after rst_mc_n rose (1 expected from cycle %0d)", value,
                               read_end, read_end - mc_release_cycle, deadline));
      end
    end
    if (first_one >= 0) $display("status reset: STATUS first read 1 in cycle %0d, %0d cycles after rst_mc_n rose", first_one,
                                 first_one - mc_release_cycle);
  endtask

  // QUEUE DEPTH
  // Every write and read is answered at the queue depths that the build sets: one full-line write to each idle channel,
  // a bank group's share of the write queue and nine more writes to bank group 1 of channel 3 while T_RCD 63 holds
  // them, and ten more reads than the read queue holds to one bank of channel 6.

  localparam int WRITE_SHARE = `DMC_WRITE_QUEUE_DEPTH / 4;

  task automatic test_queue_depth();
    axi_burst write;
    axi_burst writes[$];
    axi_burst reads[$];
    line_t    line;
    longint   written;
    cycle_limit = 8000;
    $display("write queue depth %0d, read queue depth %0d", `DMC_WRITE_QUEUE_DEPTH, `DMC_READ_QUEUE_DEPTH);
    power_on_reset();

    // One write per channel; the first waits out the recovery
    for (int channel = 0; channel < 8; channel++) begin
      line = line_at(channel, 9, 18'h3D00 + channel, channel);
      write = write_line(channel % 2, channel, line);
      wait_write(write, 600);
      if (write.b_cycle < 0) return;
      wait_line_written(line, 0, 600);
      if (!dram_last_wr.exists(line)) return;
    end
    wait_written();
    if (model.dram_writes != 8) report_error($sformatf("8 full-line writes gave %0d DRAM writes", model.dram_writes));

    // More writes to one bank group than its share
    set_register(T_RCD, 63);
    wait_landed();
    written = model.dram_writes;
    for (int index = 0; index < WRITE_SHARE + 9; index++) begin
      writes.push_back(write_line(index % 2, 8 + index % 8, line_at(3, 4 + index % 4, 18'h3D10, index / 4)));
    end
    foreach (writes[index]) begin
      wait_write(writes[index], 1000);
      if (writes[index].b_cycle < 0) return;
    end
    foreach (writes[index]) wait_line_written(writes[index].visits[0].line, 0, 1000);
    wait_written();
    if (model.dram_writes - written != writes.size()) begin
      report_error($sformatf("%0d full-line writes to bank group 1 of channel 3 gave %0d DRAM writes", writes.size(),
                             model.dram_writes - written));
    end
    set_register(T_RCD, REGISTER_RESET[T_RCD]);
    wait_landed();

    // More reads of one channel than its read queue holds
    for (int index = 0; index < `DMC_READ_QUEUE_DEPTH + 10; index++) begin
      reads.push_back(read_line(index % 2, 16 + index % 8, line_at(6, 2, 18'h3D20, index % 32)));
    end
    foreach (reads[index]) wait_read(reads[index], 1000);
    drain_and_check();
  endtask

  task automatic test_counterexamples();
    bit [9:0] chosen;
    cycle_limit = 48000;
    power_on_reset();
    set_register(AGE_CAP, 255);
    wait_landed();
    if (!$value$plusargs("cases=%h", chosen)) chosen = '1;
    if (chosen[0]) case_copy_races_release();
    if (chosen[1]) case_full_then_partial_drain();
    if (chosen[2]) case_store_load("store_load_idle", 2, 0, 0);
    if (chosen[3]) case_store_load("store_load_read_stream", 3, 1, 0);
    if (chosen[4]) case_store_load("two_stores_load_read_stream", 4, 1, 1);
    if (chosen[5]) case_load_stores_in_drain();
    if (chosen[6]) case_copy_at_write_issue();
    if (chosen[7]) case_load_at_write_issue();
    if (chosen[8]) case_store_at_read_issue();
    if (chosen[9]) case_copy_with_read_issue();
    drain_and_check();
    if (!$value$plusargs("cases=%h", chosen)) read_priority_cases();
    drain_and_check();
  endtask


  // SHARED STEPS FOR THE TIMING-VALUE RUNS

  localparam int STARVE_LIMIT = 3000;

  // RD to the last R beat: TRDDATA_EN, the two enable cycles, the PHY's largest delay of 8 clk_dfi cycles and the two
  // data cycles, and 16 clk_mc cycles of bench margin for the capture, the reorder buffer and the R channel
  function automatic int read_return_allowance();
    return 2 * (config_mirror.in_force(TRDDATA_EN, cycle) + 2 + 8 + 2) + 16;
  endfunction

  // The first RD of a line after a cycle, or -1 once the limit has passed
  task automatic wait_first_rd(line_t line, longint after, int limit, output longint issued);
    while (!(dram_last_rd.exists(line) && dram_last_rd[line] > after) && cycle <= after + limit) @(posedge clk_mc);
    issued = dram_last_rd.exists(line) && dram_last_rd[line] > after ? dram_last_rd[line] : -1;
  endtask

  task automatic wait_first_wr(line_t line, longint after, int limit, output longint issued);
    while (!(dram_last_wr.exists(line) && dram_last_wr[line] > after) && cycle <= after + limit) @(posedge clk_mc);
    issued = dram_last_wr.exists(line) && dram_last_wr[line] > after ? dram_last_wr[line] : -1;
  endtask

  // STATUS is read until it shows that the copy holds the latest values
  task automatic wait_status(output longint landed);
    apb_request request;
    for (int poll = 0; poll < 16; poll++) begin
      request = new;
      request.address = STATUS * 4;
      apb.queue.push_back(request);
      while (!request.done) @(posedge pclk);
      if (request.read_data == 1) begin
        landed = request.end_cycle;
        return;
      end
    end
    landed = cycle;
    report_error("STATUS still read 0 after 16 reads following a register write");
  endtask

  // AGE CAP AT SMALL VALUES
  // Three cases in channel 6, each of which must be served within a bound that follows from AGE_CAP. Refreshes are
  // held off with T_REFIPB 4095, so that only the drain case allows for a REFPB.
  localparam int AGED_CHANNEL = 6;
  localparam int AGED_ROW = 18'h2E0;

  bit aged_stop;

  // Port 0 reads the 32 lines of one row in turn, one AR a cycle, with up to 48 reads outstanding. The read queue
  // stays full and every queued hit waits about 32 x 4 cycles, past a small cap.
  task automatic row_read_stream(int bank, int row);
    int column;
    agents[0].read_limit = 48;
    while (!aged_stop) begin
      if (agents[0].ar_queue.size() < 2) begin
        void'(read_line(0, column % 16, line_at(AGED_CHANNEL, bank, row, column)));
        column = (column + 1) % 32;
      end
      @(posedge clk_mc);
    end
    agents[0].read_limit = 1000;
  endtask

  // Full-line writes at the port's full rate to four banks, which keeps the channel in a drain at WR_HIGH 2
  task automatic bank_write_stream(int port, int first_bank);
    int serial;
    while (!aged_stop) begin
      if (agents[port].aw_queue.size() < 2) begin
        void'(write_line(port, port * 8 + serial % 8, line_at(AGED_CHANNEL, first_bank + serial % 4, AGED_ROW + 5,
                                                             (serial / 4) % 32)));
        serial++;
      end
      @(posedge clk_mc);
    end
  endtask

  task automatic start_aged_traffic(int kind);
    aged_stop = 0;
    case (kind)
      0: fork row_read_stream(3, AGED_ROW); join_none
      default: fork bank_write_stream(0, 0); bank_write_stream(1, 4); join_none
    endcase
  endtask

  task automatic stop_aged_traffic();
    aged_stop = 1;
    wait_idle(STARVE_LIMIT);
  endtask

  task automatic test_age_cap();
    cycle_limit = 16000;
    power_on_reset();
    set_register(T_REFIPB, 4095);
    wait_landed();
    aged_miss_behind_hits();
    aged_write_behind_reads();
    aged_read_in_drain();
    set_register(T_REFIPB, REGISTER_RESET[T_REFIPB]);
    wait_landed();
    drain_and_check();
  endtask

  // AGE_CAP 2. A read of another row of the bank that the stream holds open, sent at cycle 400 of the stream. It is
  // aged at most 17 x AGE_CAP cycles after it enters, and the at most 32 older entries of the read queue, all aged,
  // issue within 32 x 4 cycles; the two are added. Its PRE then waits T_RTP after the last RD, and T_RP and T_RCD
  // follow. HIT_ALLOWANCE covers the intake, pick, DFI and phase, and 16 cycles cover a read-queue credit, since the
  // queue is full when the read reaches the top. With the RD-to-R allowance the bound is 287 cycles at the reset
  // values.
  task automatic aged_miss_behind_hits();
    axi_burst miss;
    line_t    line;
    longint   issued;
    longint   bound;
    longint   answered;
    int       age_cap;
    set_register(AGE_CAP, 2);
    wait_landed();
    age_cap = config_mirror.in_force(AGE_CAP, cycle);
    bound = 17 * age_cap + 32 * 4 + config_mirror.in_force(T_RTP, cycle) + config_mirror.in_force(T_RP, cycle) +
            config_mirror.in_force(T_RCD, cycle) + HIT_ALLOWANCE + 16 + read_return_allowance();
    start_aged_traffic(0);
    wait_cycles(400);
    line = line_at(AGED_CHANNEL, 3, AGED_ROW + 1, 5);
    miss = read_line(1, 60, line);
    while (miss.handshake_cycle < 0) @(posedge clk_mc);
    wait_first_rd(line, miss.handshake_cycle, STARVE_LIMIT, issued);
    while (miss.done_cycle < 0 && cycle <= miss.handshake_cycle + STARVE_LIMIT) @(posedge clk_mc);
    answered = miss.done_cycle < 0 ? -1 : miss.done_cycle - miss.handshake_cycle;
    stop_aged_traffic();
    $display("age cap %0d: row miss behind aged hits, RD %0d and last R beat %0d cycles after its AR (at most %0d)", age_cap,
             issued < 0 ? -1 : issued - miss.handshake_cycle, answered, bound);
    if (answered < 0) begin
      report_error($sformatf("AGE_CAP %0d: a read of another row behind a stream of aged row hits in channel %0d bank 3 was not answered within %0d cycles of its AR",
                             age_cap, AGED_CHANNEL, STARVE_LIMIT));
    end else if (answered > bound) begin
      report_error($sformatf("AGE_CAP %0d: a read of another row behind a stream of aged row hits was answered %0d cycles after its AR (at most %0d)",
                             age_cap, answered, bound));
    end
  endtask

  // AGE_CAP 3 with no drain due (WR_HIGH 16, WR_LOW 0). One full-line write to a closed bank under the read stream,
  // sent at cycle 300 of it. Counted from its B, by which it has entered the channel: aged within 17 x AGE_CAP, the
  // older aged reads gone within 32 x 4, then its ACT and T_RCD, the T_RTW after the last RD, the pick, DFI and phase
  // cycles of HIT_ALLOWANCE and 16 cycles for its write-data fetch, whose bound is 12. That is 234 cycles.
  task automatic aged_write_behind_reads();
    axi_burst write;
    line_t    line;
    longint   issued;
    longint   bound;
    int       age_cap;
    set_register(AGE_CAP, 3);
    set_register(WR_LOW, 0);
    set_register(WR_HIGH, 16);
    wait_landed();
    age_cap = config_mirror.in_force(AGE_CAP, cycle);
    bound = 17 * age_cap + 32 * 4 + config_mirror.in_force(T_RCD, cycle) + config_mirror.in_force(T_RTW, cycle) +
            HIT_ALLOWANCE + 16;
    start_aged_traffic(0);
    wait_cycles(300);
    line = line_at(AGED_CHANNEL, 9, AGED_ROW + 3, 7);
    write = write_line(1, 61, line);
    wait_write(write, STARVE_LIMIT);
    if (write.b_cycle >= 0) wait_first_wr(line, write.b_cycle, STARVE_LIMIT, issued);
    else issued = -1;
    stop_aged_traffic();
    $display("age cap %0d: write behind a read stream, WR %0d cycles after its B (at most %0d)", age_cap,
             issued < 0 ? -1 : issued - write.b_cycle, bound);
    if (issued < 0) begin
      report_error($sformatf("AGE_CAP %0d: no WR within %0d cycles for a write to channel %0d bank 9 behind a stream of reads",
                             age_cap, STARVE_LIMIT, AGED_CHANNEL));
    end else if (issued - write.b_cycle > bound) begin
      report_error($sformatf("AGE_CAP %0d: a write behind a stream of reads reached the DRAM %0d cycles after its B (at most %0d)",
                             age_cap, issued - write.b_cycle, bound));
    end
    set_register(WR_HIGH, REGISTER_RESET[WR_HIGH]);
    set_register(WR_LOW, REGISTER_RESET[WR_LOW]);
    wait_landed();
  endtask

  // AGE_CAP 1 in a drain that does not end (WR_HIGH 2, WR_LOW 0): port 0 writes banks 0 to 3 and port 1 banks 4 to 7.
  // One read of closed bank 12, sent at cycle 300 of the drain. Aged within 17 x AGE_CAP, the at most 32 older aged
  // writes gone within 32 x 4, then its ACT and T_RCD and the T_WTR after the last WR. A refresh placed in the drain
  // may take the bank first and add T_RFCPB. With HIT_ALLOWANCE and the RD-to-R allowance the bound is 367 cycles.
  task automatic aged_read_in_drain();
    axi_burst read;
    line_t    line;
    longint   issued;
    longint   bound;
    longint   answered;
    int       age_cap;
    set_register(AGE_CAP, 1);
    set_register(WR_LOW, 0);
    set_register(WR_HIGH, 2);
    wait_landed();
    age_cap = config_mirror.in_force(AGE_CAP, cycle);
    bound = 17 * age_cap + 32 * 4 + config_mirror.in_force(T_RCD, cycle) + config_mirror.in_force(T_WTR, cycle) +
            config_mirror.in_force(T_RFCPB, cycle) + HIT_ALLOWANCE + read_return_allowance();
    start_aged_traffic(1);
    wait_cycles(300);
    line = line_at(AGED_CHANNEL, 12, AGED_ROW + 6, 9);
    read = read_line(1, 62, line);
    while (read.handshake_cycle < 0) @(posedge clk_mc);
    wait_first_rd(line, read.handshake_cycle, STARVE_LIMIT, issued);
    while (read.done_cycle < 0 && cycle <= read.handshake_cycle + STARVE_LIMIT) @(posedge clk_mc);
    answered = read.done_cycle < 0 ? -1 : read.done_cycle - read.handshake_cycle;
    stop_aged_traffic();
    $display("age cap %0d: read in a write drain, RD %0d and last R beat %0d cycles after its AR (at most %0d)", age_cap,
             issued < 0 ? -1 : issued - read.handshake_cycle, answered, bound);
    if (answered < 0) begin
      report_error($sformatf("AGE_CAP %0d: a read of channel %0d bank 12 in a write drain was not answered within %0d cycles of its AR",
                             age_cap, AGED_CHANNEL, STARVE_LIMIT));
    end else if (answered > bound) begin
      report_error($sformatf("AGE_CAP %0d: a read in a write drain was answered %0d cycles after its AR (at most %0d)", age_cap,
                             answered, bound));
    end
    set_register(WR_HIGH, REGISTER_RESET[WR_HIGH]);
    set_register(WR_LOW, REGISTER_RESET[WR_LOW]);
    set_register(AGE_CAP, REGISTER_RESET[AGE_CAP]);
    wait_landed();
  endtask

  // RAISED VALUES
  // A pair of commands of one bank whose first command issues before a raised value lands and whose second issues
  // after STATUS reads 1 must be the new value apart. The DRAM model holds every later command to the new value from
  // that STATUS read on.

  task automatic test_raised_values();
    cycle_limit = 12000;
    power_on_reset();
    raised_refresh_interval();
    raised_bank_interval(T_RAS, 127, 0, 2, 9);
    raised_bank_interval(T_WR, 127, 1, 3, 10);
    raised_under_traffic();
    drain_and_check();
  endtask

  // The recovery's last REFPB goes to bank 7 of each channel. T_RFCPB is raised from 126 to 511 once every channel
  // has issued it, and a read of bank 7 of each channel is sent once STATUS reads 1. Its ACT must follow that REFPB by
  // 511 cycles.
  task automatic raised_refresh_interval();
    axi_burst reads[8];
    longint   refreshed[8];
    longint   written;
    longint   landed;
    longint   gap;
    longint   shortest = 511;
    string    early;
    bit       recovering = 1;
    while (recovering) begin
      @(posedge clk_mc);
      recovering = 0;
      foreach (dram_phase[channel]) if (dram_phase[channel] != 4) recovering = 1;
    end
    foreach (refreshed[channel]) refreshed[channel] = dram_last_refresh[channel][7];
    set_register(T_RFCPB, 511);
    written = cycle;
    wait_status(landed);
    foreach (reads[channel]) reads[channel] = read_line(channel % 2, 20 + channel, line_at(channel, 7, 18'h1F0, channel));
    foreach (reads[channel]) wait_read(reads[channel]);
    foreach (reads[channel]) begin
      gap = dram_last_act[channel][7] - refreshed[channel];
      $display("raised T_RFCPB: channel %0d, recovery REFPB of bank 7 at cycle %0d, write done at %0d, STATUS 1 at %0d, ACT at %0d (%0d cycles)",
               channel, refreshed[channel], written, landed, dram_last_act[channel][7], gap);
      if (refreshed[channel] < 0 || dram_last_act[channel][7] < landed) begin
        report_error($sformatf("set-up: channel %0d bank 7 has no REFPB (cycle %0d) or an ACT before STATUS read 1 (cycle %0d)",
                               channel, refreshed[channel], dram_last_act[channel][7]));
      end else if (gap < 511) begin
        early = {early, $sformatf(" %0d", channel)};
        shortest = gap < shortest ? gap : shortest;
      end
    end
    if (early != "") begin
      report_error($sformatf("ACT of bank 7 as little as %0d cycles after its REFPB in channels%s, though T_RFCPB 511 had landed by cycle %0d (STATUS 1)",
                             shortest, early, landed));
    end
    set_register(T_RFCPB, REGISTER_RESET[T_RFCPB]);
    wait_landed();
  endtask

  // T_RAS (ACT to PRE) or T_WR (WR to PRE) raised between the first command of a bank and its PRE. For T_RAS a read
  // opens the row while the register write is under way; for T_WR a lone write is issued just before it starts. Once
  // STATUS reads 1 a read of another row of the bank needs the PRE, which must follow the first command by the new
  // value.
  task automatic raised_bank_interval(int field, int value, bit write_first, int channel, int bank);
    line_t    first_line;
    line_t    second_line;
    axi_burst first;
    axi_burst second;
    longint   earlier;
    longint   written;
    longint   landed;
    longint   closed;
    string    first_name;
    first_name = write_first ? "WR" : "ACT";
    first_line = line_at(channel, bank, 18'h1F2, 0);
    second_line = line_at(channel, bank, 18'h1F3, 0);
    if (write_first) begin
      first = write_line(0, 30, first_line);
      wait_write(first);
    end else begin
      first = read_line(0, 30, first_line);
    end
    set_register(field, value);
    written = cycle;
    if (write_first) wait_line_written(first_line, 0, 200);
    else wait_read(first);
    earlier = write_first ? (dram_last_wr.exists(first_line) ? dram_last_wr[first_line] : -1) : dram_last_act[channel][bank];
    wait_status(landed);
    second = read_line(1, 31, second_line);
    wait_read(second);
    closed = dram_last_pre[channel][bank];
    $display("raised %s: %s at cycle %0d, write done at %0d, STATUS 1 at %0d, PRE at %0d (%0d cycles, at least %0d)",
             REGISTER_NAME[field], first_name, earlier, written, landed, closed, closed - earlier, value);
    if (earlier < 0 || earlier >= written || closed < landed) begin
      report_error($sformatf("set-up: raised %s, the first command at cycle %0d is not before the write's end at %0d or the PRE at %0d not after STATUS read 1 at %0d",
                             REGISTER_NAME[field], earlier, written, closed, landed));
    end else if (closed - earlier < value) begin
      report_error($sformatf("channel %0d: PRE of bank %0d at cycle %0d, %0d cycles after its %s at cycle %0d, though %s %0d had landed by cycle %0d (STATUS 1)",
                             channel, bank, closed, closed - earlier, first_name, earlier, REGISTER_NAME[field],
                             value, landed));
    end
    set_register(field, REGISTER_RESET[field]);
    wait_landed();
  endtask

  // Every pair timer raised under random traffic, one write after another, and STATUS read until 1. The DRAM model
  // holds each command to the smaller value until a copy has landed and to the new one after.
  task automatic raised_under_traffic();
    traffic_profile profile = new;
    int             fields[10] = '{T_RCD, T_RP, T_RAS, T_RRD, T_FAW, T_WR, T_RTP, T_WTR, T_RTW, T_RFCPB};
    int unsigned    values[10] = '{40, 40, 100, 12, 60, 90, 25, 40, 40, 300};
    longint         landed;
    profile.base = 40'h0_3C00_0000;
    profile.lines = 512;
    stop_traffic = 0;
    fork
      run_traffic(0, profile, 100000);
      run_traffic(1, profile, 100000);
    join_none
    wait_cycles(400);
    foreach (fields[index]) set_register(fields[index], values[index]);
    wait_status(landed);
    wait_cycles(1000);
    stop_traffic = 1;
    wait_idle(STARVE_LIMIT);
    foreach (fields[index]) set_register(fields[index], REGISTER_RESET[fields[index]]);
    wait_landed();
  endtask

  // LEAST VALUES
  // T_RCD, T_RP and T_RAS at 0, 1 and 2, the smallest values that the registers take. Narrow writes and lone reads
  // use banks that no command has opened, so each starts with an ACT.

  task automatic test_least_values();
    cycle_limit = 30000;
    power_on_reset();
    set_register(T_REFIPB, 4095);
    wait_landed();
    fixed_beats_in_order();
    small_ras_reads();
    least_traffic();
    set_register(T_REFIPB, REGISTER_RESET[T_REFIPB]);
    wait_landed();
    drain_and_check();
  endtask

  // FIXED bursts of 2 to 16 narrow beats to one line of a closed bank, each beat a visit of its own, with random gaps
  // between the W beats, at T_RCD 0, 1 and 2 and T_RAS 60. The reference model requires the WRs in beat order, and a
  // read of the line after the B must return the last beat's bytes. Each burst takes a bank of its own in banks 0 to 11.
  task automatic fixed_beats_in_order();
    int       rcd_values[3] = '{0, 1, 2};
    axi_burst writes[2];
    axi_burst reads[2];
    line_t    line;
    int       slot;
    set_register(T_RAS, 60);
    set_agents(40, 100, 100, 0);
    foreach (rcd_values[step]) begin
      set_register(T_RCD, rcd_values[step]);
      wait_landed();
      for (int beats = 2; beats <= 16; beats++) begin
        foreach (writes[port]) begin
          line = line_at(slot % 8, slot / 8, 18'h1E0, random_below(32));
          slot++;
          writes[port] = new_burst(port, 1, 40 + port, address_of_line(line) + random_below(64), beats - 1, random_below(5),
                                   BURST_FIXED);
          fill_write(writes[port], 0);
          send(writes[port]);
        end
        foreach (writes[port]) wait_write(writes[port]);
        foreach (reads[port]) reads[port] = read_line(1 - port, 42 + port, writes[port].visits[0].line);
        foreach (reads[port]) wait_read(reads[port], STARVE_LIMIT);
      end
    end
    set_agents(0, 100, 100, 0);
    set_register(T_RCD, REGISTER_RESET[T_RCD]);
    set_register(T_RAS, REGISTER_RESET[T_RAS]);
    wait_landed();
  endtask

  // T_RAS 0 to 3 with T_RP 63: one read of a closed bank on an idle channel (channel 5), then row conflicts in two
  // closed banks of one channel at once (channels 6 and 7), two rows of each. The lone read's RD is due within
  // MISS_ALLOWANCE of its AR. The competing reads' are due within that, a cycle for the later ARs, T_RRD, the
  // T_RTP, T_RP and T_RCD of the second row and three more column slots. A read that closes and opens its row for
  // 1,000 cycles, some 15 rounds at T_RP 63, is taken as never answered.
  localparam int SMALL_RAS_LIMIT = 1000;

  task automatic small_ras_reads();
    int       ras_values[4] = '{0, 1, 2, 3};
    axi_burst reads[$];
    line_t    line;
    longint   issued;
    int       bound;
    int       activates;
    set_register(T_RP, 63);
    foreach (ras_values[step]) begin
      set_register(T_RAS, ras_values[step]);
      wait_landed();

      // Lone read
      line = line_at(5, 12 + step, 18'h1E4, 3);
      activates = stats[5].activates;
      reads.delete();
      reads.push_back(read_line(0, 50, line));
      while (reads[0].handshake_cycle < 0) @(posedge clk_mc);
      wait_first_rd(line, reads[0].handshake_cycle, SMALL_RAS_LIMIT, issued);
      $display("T_RAS %0d, T_RP 63: lone read of a closed bank, RD %0d cycles after its AR, %0d ACT", ras_values[step],
               issued < 0 ? -1 : issued - reads[0].handshake_cycle, stats[5].activates - activates);
      if (issued < 0) begin
        report_error($sformatf("T_RAS %0d, T_RP 63: a read of closed bank %0d on idle channel 5 reached no RD within %0d cycles of its AR (%0d ACT meanwhile)",
                               ras_values[step], 12 + step, SMALL_RAS_LIMIT, stats[5].activates - activates));
      end else if (issued - reads[0].handshake_cycle > MISS_ALLOWANCE) begin
        report_error($sformatf("T_RAS %0d, T_RP 63: a read of a closed bank on an idle channel reached the DRAM %0d cycles after its AR (at most %0d)",
                               ras_values[step], issued - reads[0].handshake_cycle, MISS_ALLOWANCE));
      end
      release_small_ras(reads);

      // Two banks competing
      bound = MISS_ALLOWANCE + 1 + config_mirror.in_force(T_RRD, cycle) + config_mirror.in_force(T_RTP, cycle) +
              config_mirror.in_force(T_RP, cycle) + config_mirror.in_force(T_RCD, cycle) + 3 * 4;
      activates = stats[6 + step / 2].activates;
      reads.delete();
      for (int index = 0; index < 4; index++) begin
        line = line_at(6 + step / 2, 12 + 2 * (step % 2) + index % 2, 18'h1E5 + index / 2, index);
        reads.push_back(read_line(index / 2, 52 + index, line));
      end
      while (reads[1].handshake_cycle < 0 || reads[3].handshake_cycle < 0) @(posedge clk_mc);
      foreach (reads[index]) begin
        wait_first_rd(reads[index].reads[0].line, reads[index].handshake_cycle, SMALL_RAS_LIMIT, issued);
        if (issued < 0) begin
          report_error($sformatf("T_RAS %0d, T_RP 63: read %0d of two banks competing in channel %0d reached no RD within %0d cycles of its AR (%0d ACT meanwhile)",
                                 ras_values[step], index, 6 + step / 2, SMALL_RAS_LIMIT, stats[6 + step / 2].activates - activates));
          break;
        end else if (issued - reads[index].handshake_cycle > bound) begin
          report_error($sformatf("T_RAS %0d, T_RP 63: read %0d of two banks competing reached the DRAM %0d cycles after its AR (at most %0d)",
                                 ras_values[step], index, issued - reads[index].handshake_cycle, bound));
        end
      end
      $display("T_RAS %0d, T_RP 63: two banks competing, %0d ACT for 4 reads", ras_values[step],
               stats[6 + step / 2].activates - activates);
      release_small_ras(reads);
    end
    set_register(T_RAS, REGISTER_RESET[T_RAS]);
    set_register(T_RP, REGISTER_RESET[T_RP]);
    wait_landed();
  endtask

  // A read left waiting is released with the reset T_RAS, so that the cases after it still run
  task automatic release_small_ras(axi_burst reads[$]);
    int unsigned ras;
    foreach (reads[index]) begin
      if (reads[index].done_cycle < 0) begin
        ras = config_mirror.in_force(T_RAS, cycle);
        set_register(T_RAS, REGISTER_RESET[T_RAS]);
        foreach (reads[other]) wait_read(reads[other], STARVE_LIMIT);
        set_register(T_RAS, ras);
        wait_landed();
        return;
      end
    end
  endtask

  // T_RCD, T_RP and T_RAS together at 0, 1 and 2 under random narrow traffic to two rows of two banks in channels 0 and
  // 1, so that row conflicts, hits behind misses and writes behind writes meet. Every request must be answered.
  task automatic least_traffic();
    for (int value = 0; value < 3; value++) begin
      set_register(T_RCD, value);
      set_register(T_RP, value);
      set_register(T_RAS, value);
      wait_landed();
      fork
        conflict_traffic(0, 1000);
        conflict_traffic(1, 1000);
      join
      wait_idle(STARVE_LIMIT);
      if (!agents[0].idle() || !agents[1].idle()) begin
        report_error($sformatf("T_RCD, T_RP and T_RAS at %0d: requests still unanswered %0d cycles after the traffic", value,
                               STARVE_LIMIT));
        set_register(T_RCD, REGISTER_RESET[T_RCD]);
        set_register(T_RP, REGISTER_RESET[T_RP]);
        set_register(T_RAS, REGISTER_RESET[T_RAS]);
        wait_idle(STARVE_LIMIT);
      end
      wait_written(STARVE_LIMIT);
    end
    set_register(T_RCD, REGISTER_RESET[T_RCD]);
    set_register(T_RP, REGISTER_RESET[T_RP]);
    set_register(T_RAS, REGISTER_RESET[T_RAS]);
    wait_landed();
  endtask

  task automatic conflict_traffic(int port, int cycles);
    longint stop = cycle + cycles;
    line_t  line;
    bit     write;
    while (cycle < stop) begin
      write = chance(50);
      if ((write ? agents[port].aw_queue.size() : agents[port].ar_queue.size()) < 3) begin
        line = line_at(random_below(2), 4 * random_below(2) + 1, 18'h1E8 + random_below(2), random_below(4));
        send(random_burst(port, write, port * 16 + random_below(8), address_of_line(line), 1, 1, 4));
      end
      @(posedge clk_mc);
    end
  endtask

endmodule
