`timescale 1ns/1ps
module apb_master (
  input  logic        pclk,
  input  logic        preset_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import dmc_ref_pkg::*;
  import dmc_bench_pkg::*;

  localparam int IDLE   = 0;
  localparam int SETUP  = 1;
  localparam int ACCESS = 2;

  int         state = IDLE;
  int         access_cycles;
  bit         finishing;
  apb_request current;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  always @(negedge pclk) begin
    if (apb != null) begin
      drive();
      #4;
      sample();
    end
  end

  // DRIVE

  task automatic drive();
    if (finishing) begin
      finish_transfer();
      finishing = 0;
      state = IDLE;
      psel = 1'b0;
      penable = 1'b0;
    end

    if (state == SETUP) begin
      penable = 1'b1;
      state = ACCESS;
      access_cycles = 0;
    end else if (state == IDLE && !apb.hold && apb.queue.size() != 0) begin
      current = apb.queue.pop_front();
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = current.write;
      paddr   = current.address;
      pwdata  = current.data;
      state   = SETUP;
    end
  endtask

  // SAMPLE

  task automatic sample();
    if (!preset_n && pready) begin
      report_error("apb_pready high while preset_n is low");
    end
    if (!apb_in_reset && $isunknown({pready, pslverr})) begin
      report_error("apb_pready or apb_pslverr unknown");
    end
    if (state == ACCESS) begin
      access_cycles++;
      if (pready) begin
        current.read_data = prdata;
        current.error = pslverr;
        finishing = 1;
      end else if (access_cycles > 8) begin
        report_error($sformatf("APB access to %h has no pready after %0d cycles", current.address, access_cycles));
        current.error = 1;
        finishing = 1;
      end
    end
  endtask

  // CHECK

  task automatic finish_transfer();
    int          index;
    int unsigned expected;
    bit          check_value;

    current.end_cycle = cycle;
    index = register_index(current.address);
    if (access_cycles != 2) begin
      report_error($sformatf("APB access to %h took %0d access cycles, not 2 (one wait state)", current.address, access_cycles));
    end
    if (current.error != (index < 0)) begin
      report_error($sformatf("APB access to %h: pslverr %b", current.address, current.error));
    end

    if (current.write) begin
      if (index >= 0 && index != STATUS) config_mirror.on_write(index, current.data, cycle);
    end else begin
      check_value = 1;
      if (index < 0) begin
        expected = 0;
      end else if (index == STATUS) begin
        if (config_mirror.status_zero) expected = 0;
        else if (config_mirror.status_known && cycle >= config_mirror.last_deadline) expected = 1;
        else check_value = 0;
      end else begin
        expected = config_mirror.apb_value[index];
      end
      if (index == STATUS && current.read_data === 1 && !config_mirror.status_zero) config_mirror.on_status_one(cycle);
      if (check_value && current.read_data !== expected) begin
        report_error($sformatf("APB read of %h (%s) returned %h, expected %h", current.address,
                               index >= 0 ? REGISTER_NAME[index] : "unmapped", current.read_data, expected));
      end
    end
    current.done = 1;
  endtask

endmodule
