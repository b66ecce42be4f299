`timescale 1ns/1ps
`define RESET_AXI(p) \
    .axi``p``_awid ('0), .axi``p``_awaddr ('0), .axi``p``_awlen ('0), .axi``p``_awsize ('0), \
    .axi``p``_awburst ('0), .axi``p``_awvalid (1'b0), .axi``p``_awready (awready[p]), \
    .axi``p``_wdata ('0), .axi``p``_wstrb ('0), .axi``p``_wlast (1'b0), .axi``p``_wvalid (1'b0), \
    .axi``p``_wready (wready[p]), .axi``p``_bid (), .axi``p``_bresp (), .axi``p``_bvalid (bvalid[p]), \
    .axi``p``_bready (1'b1), .axi``p``_arid ('0), .axi``p``_araddr ('0), .axi``p``_arlen ('0), \
    .axi``p``_arsize ('0), .axi``p``_arburst ('0), .axi``p``_arvalid (1'b0), .axi``p``_arready (arready[p]), \
    .axi``p``_rid (), .axi``p``_rdata (), .axi``p``_rresp (), .axi``p``_rlast (rlast[p]), \
    .axi``p``_rvalid (rvalid[p]), .axi``p``_rready (1'b1)
`define RESET_DFI(c) \
    .dfi``c``_clk (), .dfi``c``_cs_p0 (cs_p0[c]), .dfi``c``_address_p0 (), .dfi``c``_cs_p1 (cs_p1[c]), \
    .dfi``c``_address_p1 (), .dfi``c``_wrdata_en (wrdata_en[c]), .dfi``c``_wrdata (), \
    .dfi``c``_wrdata_mask (), .dfi``c``_rddata_en (rddata_en[c]), .dfi``c``_rddata ('0), \
    .dfi``c``_rddata_valid (1'b0)

module reset_states_tb;
  localparam real CLK_MC_PERIOD  = 1.111;
  localparam real PCLK_PERIOD    = 10.0;
  localparam int  RESET_CYCLES   = 200;   // clk_mc cycles; the channels reset 96 cycles after assertion
  localparam int  PRESET_CYCLES  = 16;    // pclk cycles
  localparam int  CHECK_CYCLES   = 2000;  // clk_mc cycles after the release

  logic clk_mc = 1'b0;
  logic pclk = 1'b0;
  logic rst_mc_n = 1'b0;
  logic preset_n = 1'b0;

  always #(CLK_MC_PERIOD / 2.0) clk_mc = ~clk_mc;

  // pclk is asynchronous to clk_mc, so it starts at an unrelated offset
  initial begin
    #3.37;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  wire [1:0] awready, wready, bvalid, arready, rvalid, rlast;
  wire       apb_pready, apb_pslverr;
  wire [7:0] cs_p0, cs_p1, wrdata_en, rddata_en;

  wire [45:0] control = {awready, wready, bvalid, arready, rvalid, rlast, apb_pready, apb_pslverr,
                         cs_p0, cs_p1, wrdata_en, rddata_en};

  function automatic string control_name(int index);
    string axi [6] = '{"rlast", "rvalid", "arready", "bvalid", "wready", "awready"};
    string dfi [4] = '{"rddata_en", "wrdata_en", "cs_p1", "cs_p0"};
    if (index < 32) return $sformatf("dfi%0d_%s", index % 8, dfi[index / 8]);
    if (index == 32) return "apb_pslverr";
    if (index == 33) return "apb_pready";
    return $sformatf("axi%0d_%s", (index - 34) % 2, axi[(index - 34) / 2]);
  endfunction

  // DESIGN
  ersatz_dmc dut (
    .clk_mc (clk_mc), .rst_mc_n (rst_mc_n), .pclk (pclk), .preset_n (preset_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (),
    `RESET_AXI(0), `RESET_AXI(1),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .apb_prdata (), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    `RESET_DFI(0), `RESET_DFI(1), `RESET_DFI(2), `RESET_DFI(3),
    `RESET_DFI(4), `RESET_DFI(5), `RESET_DFI(6), `RESET_DFI(7)
  );

  // RESET AND CHECK
  // Both resets are asserted from the start with every input idle. After
  // the release every control output is sampled in each clk_mc cycle, in the
  // low phase, and must be 0 or 1.
  string source;
  int    known_from;
  int    unknown [46];
  int    first_unknown [46];

  initial begin
    int cycle;
    int outputs_unknown;
    int samples_unknown;

    if (!$value$plusargs("source=%s", source)) source = "design";
    known_from = -1;
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

    fork
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        preset_n <= 1'b1;
      end
      begin
        for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
          @(negedge clk_mc);
          if (known_from < 0 && !$isunknown(control)) known_from = cycle;
          if (known_from >= 0 && $isunknown(control)) known_from = -1;
        end
        @(posedge clk_mc);
        rst_mc_n <= 1'b1;
      end
    join

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_mc);
      for (int index = 0; index < 46; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end

    // RESULT
    outputs_unknown = 0;
    samples_unknown = 0;
    for (int index = 0; index < 46; index++) begin
      if (unknown[index] != 0) begin
        outputs_unknown++;
        samples_unknown += unknown[index];
        $display("%s: unknown in %0d cycles, first in cycle %0d after the release",
                 control_name(index), unknown[index], first_unknown[index]);
      end
    end
    if (known_from >= 0)
      $display("note: every control output is known from clk_mc cycle %0d after the assertion on", known_from);
    else
      $display("note: some control output is still unknown when rst_mc_n is released");
    $display("reset states %s: %0d of 46 control outputs unknown in %0d clk_mc cycles after reset (%0d samples), limit 0: %s",
             source, outputs_unknown, CHECK_CYCLES, samples_unknown, outputs_unknown == 0 ? "pass" : "FAIL");
    $finish;
  end
endmodule
