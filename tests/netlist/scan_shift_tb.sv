// ============================================================================
// scan_shift_tb.sv  --  scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int  REPORTED  = 5;

  // ==========================================================================
  // Chip in shift mode
  // ==========================================================================

  `include "chip_instance.svh"

  initial begin
    clk_core  = 1'b0;
    clk_vin   = 1'b0;
    rst_n     = 1'b1;
    test_mode = 2'b01;
    scan_en   = 1'b1;
  end

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // The other clocks and inputs keep toggling: in shift mode no register
  // may see them
  always #(37.0 / 2) clk_vin = ~clk_vin;
  always #(53.0 / 2) clk_spi = ~clk_spi;

  always #29 begin
    {vin_g, vin_b} = $urandom;
    {vin_de, vin_hs, vin_vs, spi_cs_n, spi_mosi} = $urandom;
  end

  // ==========================================================================
  // Chain lengths from the netlist trace
  // ==========================================================================

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: the chain trace must give +chains=%0d", CHAINS);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) || length[k] < 1)
        $fatal(1, "SCAN FAIL: no traced length for chain %0d", k);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", k), inverted[k]))
        inverted[k] = 0;
      if (length[k] > longest)
        longest = length[k];
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One bit a cycle into each chain: ones until every flop holds 1 (the
  // soft reset, clk_vin and clk_spi registers among them), then random bits,
  // then zeros until every flop holds 0, then 0011 to flush
  function automatic logic pattern_bit(int chain, int cycle, int seed);
    int unsigned mixed;
    if (cycle < longest)
      return 1'b1;
    if (cycle < 3 * longest) begin
      mixed = (cycle * 32'h9E3779B1) ^ (chain * 32'h85EBCA77) ^ seed;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2C1B3C6D;
      mixed = mixed ^ (mixed >> 12);
      return mixed[7];
    end
    if (cycle < 4 * longest)
      return 1'b0;
    return cycle[1];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int first_known [CHAINS];
  int mismatches  [CHAINS];
  int compared    [CHAINS];

  initial begin
    int   cycles;
    int   seed;
    int   failures;
    logic expected;

    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    #1;
    cycles = 5 * longest;
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      mismatches[k]  = 0;
      compared[k]    = 0;
      vin_r[k]       = pattern_bit(k, 0, seed);
    end

    // The bit driven before edge n leaves the chain after edge n + length - 1
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk_core);
      #(PERIOD_NS / 4);
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        source = n - length[k] + 1;
        if (first_known[k] < 0 && !$isunknown(vout_r[k]))
          first_known[k] = n + 1;
        if (source >= 0) begin
          expected = pattern_bit(k, source, seed) ^ inverted[k][0];
          compared[k]++;
          if (vout_r[k] !== expected) begin
            if (mismatches[k] < REPORTED)
              $display("chain %0d: bit %0d out after edge %0d is %b, expected %b", k, source, n, vout_r[k], expected);
            mismatches[k]++;
          end
        end
        vin_r[k] = pattern_bit(k, n + 1, seed);
      end
    end

    // Results
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, first known output after %0d edges, %0d of %0d bits wrong",
               k, length[k], first_known[k], mismatches[k], compared[k]);
      if (first_known[k] != length[k] || mismatches[k] > 0)
        failures++;
    end
    if (failures > 0)
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d shift cycles at %0.1f MHz", CHAINS, cycles, 1000.0 / PERIOD_NS);
    $finish;
  end

endmodule
