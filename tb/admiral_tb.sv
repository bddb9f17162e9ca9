// ============================================================================
// admiral_tb.sv  --  self-checking top-level testbench of the scaler
// ============================================================================

`timescale 1ns/1ps

module admiral_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       clk_core  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       clk_vin   = 1'b0;
  logic [7:0] vin_r     = 8'd0;
  logic [7:0] vin_g     = 8'd0;
  logic [7:0] vin_b     = 8'd0;
  logic       vin_de    = 1'b0;
  logic       vin_hs    = 1'b0;
  logic       vin_vs    = 1'b0;
  logic       clk_spi   = 1'b0;
  logic       spi_cs_n  = 1'b1;
  logic       spi_mosi  = 1'b0;
  logic [1:0] test_mode = 2'b00;
  logic       scan_en   = 1'b0;

  wire        clk_vout;
  wire  [7:0] vout_r;
  wire  [7:0] vout_g;
  wire  [7:0] vout_b;
  wire        vout_de;
  wire        vout_hs;
  wire        vout_vs;
  wire        spi_miso;

  admiral dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .clk_vin   (clk_vin),
    .vin_r     (vin_r),
    .vin_g     (vin_g),
    .vin_b     (vin_b),
    .vin_de    (vin_de),
    .vin_hs    (vin_hs),
    .vin_vs    (vin_vs),
    .clk_vout  (clk_vout),
    .vout_r    (vout_r),
    .vout_g    (vout_g),
    .vout_b    (vout_b),
    .vout_de   (vout_de),
    .vout_hs   (vout_hs),
    .vout_vs   (vout_vs),
    .clk_spi   (clk_spi),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // ==========================================================================
  // Constants from the specification
  // ==========================================================================

  localparam int OUT_W = 1600;
  localparam int OUT_H = 900;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_BIST_STATUS = 7'h03;
  localparam logic [6:0] REG_IN_WIDTH    = 7'h04;
  localparam logic [6:0] REG_IN_HEIGHT   = 7'h05;
  localparam logic [6:0] REG_H_STEP      = 7'h06;
  localparam logic [6:0] REG_H_INIT      = 7'h07;
  localparam logic [6:0] REG_V_STEP      = 7'h08;
  localparam logic [6:0] REG_V_INIT      = 7'h09;
  localparam logic [6:0] REG_CLS_THRESH  = 7'h0A;
  localparam logic [6:0] REG_CLS_REGION  = 7'h0B;
  localparam logic [6:0] REG_OUT_HSYNC   = 7'h10;
  localparam logic [6:0] REG_OUT_HBLANK  = 7'h11;
  localparam logic [6:0] REG_OUT_HTOTAL  = 7'h12;
  localparam logic [6:0] REG_OUT_VSYNC   = 7'h13;
  localparam logic [6:0] REG_OUT_VBP     = 7'h14;
  localparam logic [6:0] REG_OUT_VFP     = 7'h15;
  localparam logic [6:0] REG_OUT_VTOTAL  = 7'h16;
  localparam logic [6:0] REG_BG_RG       = 7'h17;
  localparam logic [6:0] REG_BG_B        = 7'h18;
  localparam logic [6:0] REG_COEF_ADDR   = 7'h20;
  localparam logic [6:0] REG_COEF_DATA0  = 7'h21;
  localparam logic [6:0] REG_COEF_DATA3  = 7'h24;
  localparam logic [6:0] REG_IN_ACTIVE   = 7'h30;
  localparam logic [6:0] REG_IN_PERIOD   = 7'h31;
  localparam logic [6:0] REG_IN_LINES    = 7'h32;

  localparam logic [15:0] CTRL_SCALER_EN   = 16'h0001;
  localparam logic [15:0] CTRL_STRESS      = 16'h0002;
  localparam logic [15:0] CTRL_SOFT_RST_VIN = 16'h0004;
  localparam logic [15:0] CTRL_SOFT_RST_DP = 16'h0008;
  localparam logic [15:0] CTRL_BIST_START  = 16'h0010;
  localparam logic [15:0] CTRL_OUT_6BIT    = 16'h0020;

  localparam logic [15:0] STATUS_MISSED       = 16'h0001;
  localparam logic [15:0] STATUS_COEF_DROP    = 16'h0002;
  localparam logic [15:0] STATUS_FIFO_OVF     = 16'h0004;
  localparam logic [15:0] STATUS_FRAME_ABORT  = 16'h0008;
  localparam logic [15:0] STATUS_COEF_PENDING = 16'h0010;
  localparam logic [15:0] STATUS_LOCKED       = 16'h0020;
  localparam logic [15:0] STATUS_STICKY       = 16'h000F;

  localparam logic [15:0] BIST_DONE    = 16'h0001;
  localparam logic [15:0] BIST_FAIL    = 16'h0002;
  localparam logic [15:0] BIST_RUNNING = 16'h1000;

  localparam logic [1:0] MODE_FUNC  = 2'b00;
  localparam logic [1:0] MODE_BIST  = 2'b10;

  localparam int RESET_MIN_NS    = 200;
  localparam int SPI_AFTER_RESET = 100;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    errors = 0;
  string test_name = "";

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors <= 200)
      $display("ERROR %0d ns [%s]: %s", $time, test_name, message);
    if (errors == 200)
      $display("ERROR %0d ns [%s]: further errors are counted but not printed", $time, test_name);
  endfunction

  function automatic void check(input logic condition, input string message);
    if (!condition)
      report_error(message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0d ns [%s]: %s", $time, test_name, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns = 10.0;
  real  vin_period_ns  = 10.0;
  logic vin_running    = 1'b0;
  event vin_restart;

  always begin
    #(core_period_ns / 2.0);
    clk_core = ~clk_core;
  end

  initial begin
    forever begin
      if (vin_running) begin
        #(vin_period_ns / 2.0);
        clk_vin = 1'b1;
        #(vin_period_ns / 2.0);
        clk_vin = 1'b0;
      end else begin
        @(vin_restart);
      end
    end
  end

  task automatic vin_clock_start(input real period_ns);
    vin_period_ns = period_ns;
    if (!vin_running) begin
      vin_running = 1'b1;
      ->vin_restart;
    end
  endtask

  // The clock finishes its current period and then rests low
  task automatic vin_clock_stop();
    vin_running = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic longint now_cycles();
    return longint'($realtime / core_period_ns);
  endfunction

  // ==========================================================================
  // Parts of the bench
  // ==========================================================================

  `include "tb/admiral_tb_spi.svh"
  `include "tb/admiral_tb_case.svh"
  `include "tb/admiral_tb_video.svh"
  `include "tb/admiral_tb_monitor.svh"
  `include "tb/admiral_tb_tests.svh"
  `include "tb/admiral_tb_resets.svh"
  `include "tb/admiral_tb_dither.svh"
  `include "tb/admiral_tb_frame_edges.svh"
  `include "tb/admiral_tb_short_line.svh"

  // ==========================================================================
  // SRAM access checks
  // ==========================================================================

  // The SRAM models' assertions start when the power-up reset ends. Before
  // the first reset the registers behind the SRAM pins hold arbitrary values.
  initial begin
    $assertoff(0, dut);
    @(negedge rst_n);
    @(posedge rst_n);
    $asserton(0, dut);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_us = 2000.0;

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_us * 1000.0) begin
        report_error($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        $display("BENCH FAIL watchdog after %0.0f us, %0d errors", watchdog_us, errors);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  longint duty_to_ns = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("duty_to_ns=%d", duty_to_ns));
    void'($value$plusargs("cases=%s", cases_folder));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "virus";
    $display("Admiral-SCL bench: test=%s, core clock %0.3f ns", test_name, core_period_ns);

    // The sign-off bench takes at most 12 runs, so dr08 goes on with the
    // short-line test and frames with the two frame-start tests
    case (test_name)
      "virus":  test_virus();
      "resets": test_resets();
      "dr01":   test_dr01();
      "dr02":   test_dr02();
      "dr04":   test_dr04();
      "dr05":   test_dr05();
      "dr06":   test_dr06();
      "dr07":   test_dr07();
      "dr08": begin
        test_dr08();
        test_short_line();
      end
      "coef":   test_coef();
      "frames": begin
        test_frames();
        test_out_frame_start();
        test_in_frame_start();
      end
      "dither": test_dither();
      "out_frame_start": test_out_frame_start();
      "in_frame_start":  test_in_frame_start();
      "short_line":      test_short_line();
      default:  report_error({"unknown test ", test_name});
    endcase

    // The SRAM models print their duty at the end of the window
    while (duty_to_ns > 0 && $realtime < real'(duty_to_ns) + 10.0)
      #(10.0);

    $display("FIGURE cycles %0d", now_cycles());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
