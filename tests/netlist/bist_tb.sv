// ============================================================================
// bist_tb.sv  --  memory BIST after reset in bist mode
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real VIN_PERIOD_NS  = 13.1;
  localparam real RESET_NS       = 200.0;
  localparam int  TIMEOUT_CYCLES = 30000;
  localparam int  AFTER_CYCLES   = 100;

  // ==========================================================================
  // Chip in bist mode
  // ==========================================================================

  `include "chip_instance.svh"

  initial begin
    clk_core  = 1'b0;
    clk_vin   = 1'b0;
    rst_n     = 1'b1;
    test_mode = 2'b10;
    scan_en   = 1'b0;
  end

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(VIN_PERIOD_NS / 2) clk_vin = ~clk_vin;

  // ==========================================================================
  // Reset, then wait for done on vout_de with fail on vout_hs low
  // ==========================================================================

  initial begin
    int cycles;
    int fail_cycles;
    int unknown_cycles;
    int done_cycle;

    #(51.3);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;

    cycles         = 0;
    fail_cycles    = 0;
    unknown_cycles = 0;
    done_cycle     = -1;
    while (cycles < TIMEOUT_CYCLES && (done_cycle < 0 || cycles < done_cycle + AFTER_CYCLES)) begin
      @(negedge clk_core);
      cycles++;
      if ($isunknown({vout_de, vout_hs})) begin
        if (unknown_cycles < 5)
          $display("cycle %0d after reset: done %b fail %b", cycles, vout_de, vout_hs);
        unknown_cycles++;
      end else if (vout_hs) begin
        if (fail_cycles == 0)
          $display("cycle %0d after reset: fail rises", cycles);
        fail_cycles++;
      end
      if (done_cycle < 0 && vout_de === 1'b1) begin
        done_cycle = cycles;
        $display("cycle %0d after reset: done rises, fail %b", cycles, vout_hs);
      end
      if (done_cycle >= 0 && vout_de !== 1'b1) begin
        $display("cycle %0d after reset: done falls again", cycles);
        done_cycle = -2;
        break;
      end
    end

    $display("BIST run: done after %0d core cycles, fail high in %0d cycles, done or fail unknown in %0d cycles",
             done_cycle, fail_cycles, unknown_cycles);
    if (done_cycle < 0)
      $error("BIST FAIL: done did not rise and stay within %0d core cycles", TIMEOUT_CYCLES);
    else if (fail_cycles > 0 || unknown_cycles > 0)
      $error("BIST FAIL: fail was not held at 0");
    else
      $display("BIST PASS: done after %0d core cycles at %0.0f MHz, fail stayed 0", done_cycle, 1000.0 / CORE_PERIOD_NS);
    $finish;
  end

endmodule
