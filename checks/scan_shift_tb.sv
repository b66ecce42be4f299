`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_setup.svh"

  localparam real PERIOD = 10.0;          // 100 MHz shift clock
  localparam int  EXTRA  = 256;           // bits compared after each chain has filled

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DESIGN

  always #(PERIOD / 2.0) clock = ~clock;

  // SHIFT
  // Each chain takes its own random stream. A bit driven before rising edge
  // c leaves the chain after LENGTH edges, inverted once for every inverting
  // stage, and is sampled in the low phase that follows edge c + LENGTH - 1.
  int longest;
  int cycles;
  bit stream [CHAINS][];
  int errors [CHAINS];
  int first_error [CHAINS];
  int compared [CHAINS];

  initial begin
    int seed;
    int failed_chains;
    int total_errors;
    int total_compared;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) stream[chain][bit_index] = $urandom_range(1);
      errors[chain] = 0;
      first_error[chain] = -1;
      compared[chain] = 0;
    end

    @(negedge clock);
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      @(negedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - LENGTH[chain] + 1;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][source] ^ INVERTS[chain])) begin
            if (errors[chain] == 0) first_error[chain] = source;
            errors[chain]++;
          end
        end
      end
    end

    // RESULT
    failed_chains = 0;
    total_errors = 0;
    total_compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      if (errors[chain] != 0) begin
        failed_chains++;
        total_errors += errors[chain];
        $display("chain %0d: %0d of %0d bits wrong, the first one driven at edge %0d, %0d flip-flops",
                 chain, errors[chain], compared[chain], first_error[chain], LENGTH[chain]);
      end
    end
    $display("scan shift %s: %0d of %0d chains lose or corrupt bits, %0d wrong of %0d compared at 100 MHz, limit 0: %s",
             LEVEL, failed_chains, CHAINS, total_errors, total_compared,
             failed_chains == 0 ? "pass" : "FAIL");
    $finish;
  end
endmodule
