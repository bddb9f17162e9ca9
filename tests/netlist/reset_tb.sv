// ============================================================================
// reset_tb.sv  --  control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real SPI_PERIOD_NS  = 50.0;
  localparam real RESET_NS       = 200.0;
  localparam real RESET_START_NS = 103.7;
  localparam real FIRST_FRAME_NS = 1000.0;
  localparam real FRAME_GAP_NS   = 200.0;
  localparam logic [15:0] ID     = 16'hAD51;

  // ==========================================================================
  // Chip in func mode, clocks running
  // ==========================================================================

  `include "chip_instance.svh"

  real vin_period_ns;
  real check_ns;

  initial begin
    if (!$value$plusargs("vin_period_ns=%f", vin_period_ns))
      vin_period_ns = 50.0;
    if (!$value$plusargs("check_ns=%f", check_ns))
      check_ns = 50000.0;
    clk_core  = 1'b0;
    clk_vin   = 1'b0;
    rst_n     = 1'b1;
    test_mode = 2'b00;
    scan_en   = 1'b0;
  end

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(7.3);
    forever #(vin_period_ns / 2) clk_vin = ~clk_vin;
  end

  wire [4:0] control = {vout_de, vout_hs, vout_vs, spi_miso, clk_vout};

  // Rising edges after reset, to show that the outputs are alive
  int   rises [5];
  logic checking = 1'b0;

  for (genvar i = 0; i < 5; i++) begin : edges
    always @(posedge control[i])
      if (checking)
        rises[i]++;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // clk_spi runs only inside frames, so it stays stopped around the rst_n
  // edges as specified. The master samples spi_miso at each rising edge.
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [7:0] command;
    command  = {1'b1, address};
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      spi_mosi = (edge_number <= 8) ? command[8 - edge_number] : 1'b0;
      #(SPI_PERIOD_NS / 2);
      if (edge_number >= 17)
        data[32 - edge_number] = spi_miso;
      clk_spi = 1'b1;
      #(SPI_PERIOD_NS / 2);
      clk_spi = 1'b0;
    end
    #(SPI_PERIOD_NS / 2);
    spi_cs_n = 1'b1;
    #(FRAME_GAP_NS);
  endtask

  int   read_errors = 0;
  logic reads_done  = 1'b0;

  initial begin
    logic [15:0] data;
    wait (checking);
    #(FIRST_FRAME_NS);
    for (int address = 0; address < 128; address++) begin
      spi_read(address[6:0], data);
      if (data !== 16'h0000)
        $display("register 0x%02h reads %h after reset", address, data);
      if ($isunknown(data) || (address == 0 && data !== ID)) begin
        if (read_errors < 5)
          $display("register 0x%02h reads %h", address, data);
        read_errors++;
      end
    end
    reads_done = 1'b1;
  end

  // ==========================================================================
  // Reset at its specified minimum, then check every nanosecond
  // ==========================================================================

  initial begin
    int  samples;
    int  unknown;
    real released;

    #(RESET_START_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    released = $realtime;
    rises    = '{default: 0};
    checking = 1'b1;

    samples = 0;
    unknown = 0;
    while ($realtime < released + check_ns || !reads_done) begin
      if ($isunknown(control)) begin
        if (unknown < 5)
          $display("%0.1f ns after reset: vout_de %b vout_hs %b vout_vs %b spi_miso %b clk_vout %b",
                   $realtime - released, vout_de, vout_hs, vout_vs, spi_miso, clk_vout);
        unknown++;
      end
      samples++;
      #1;
    end

    $display("rising edges after reset: vout_de %0d, vout_hs %0d, vout_vs %0d, spi_miso %0d, clk_vout %0d",
             rises[4], rises[3], rises[2], rises[1], rises[0]);
    $display("rst_n low %0.1f ns, clk_vin period %0.1f ns, %0d samples over %0.1f us, %0d with an unknown output",
             RESET_NS, vin_period_ns, samples, samples / 1000.0, unknown);
    $display("128 register reads, %0d unknown or wrong", read_errors);
    if (unknown > 0 || read_errors > 0)
      $error("RESET FAIL: control outputs or register reads unknown after reset");
    else
      $display("RESET PASS: vout_de, vout_hs, vout_vs, spi_miso and clk_vout known for %0.1f us after reset",
               samples / 1000.0);
    $finish;
  end

endmodule
