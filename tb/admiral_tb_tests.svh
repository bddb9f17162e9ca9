// ============================================================================
// admiral_tb_tests.svh  --  video, register, memory test and coefficient runs
// ============================================================================

// ============================================================================
// Common steps
// ============================================================================

function automatic real plusarg_real(input string name, input real fallback);
  real value;
  value = fallback;
  void'($value$plusargs({name, "=%f"}, value));
  return value;
endfunction

function automatic int plusarg_int(input string name, input int fallback);
  int value;
  value = fallback;
  void'($value$plusargs({name, "=%d"}, value));
  return value;
endfunction

task automatic spi_idle();
  wait (!spi_busy);
  clk_spi = 1'b0;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
endtask

// rst_n low for low_ns, then the 100 ns before the first SPI frame may start
localparam real POWER_UP_NS = 60.0;

task automatic chip_reset(input real low_ns, input logic [1:0] mode = MODE_FUNC);
  monitor_stop();
  spi_idle();
  test_mode = mode;
  scan_en = 1'b0;
  // At power-up rst_n stays high for a few clocks first, so that the reset
  // synchronizers release and their outputs fall again with rst_n, and
  // spi_cs_n starts low, so that the SPI frame clear falls when it rises: the
  // simulator takes an asynchronous reset by its edge, where silicon takes it
  // by its level.
  if ($realtime < POWER_UP_NS) begin
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #(POWER_UP_NS - $realtime);
    spi_cs_n = 1'b1;
  end
  rst_n = 1'b0;
  #(low_ns);
  rst_n = 1'b1;
  mirror_reset();
  timing_load();
  #(SPI_AFTER_RESET);
  monitor_start(WATCH_LOCKED);
endtask

task automatic setup_case(input string name, input real period_ns, input int htotal);
  load_case(name);
  expect_from_case();
  expect_flat = 1'b0;
  video_source = SOURCE_CASE;
  video_width = case_width;
  video_htotal = htotal;
  video_stop = 1'b0;
  vin_clock_start(period_ns);
endtask

task automatic start_frame(input int lines);
  fork
    video_frame(lines);
  join_none
  #(1.0);
endtask

// A source that runs on sends its frames back to back. The chip starts its
// sync lines at the frame start that locks it or that ends its output frame,
// so a one-line frame goes first and the frame under test follows the sync.
task automatic start_frame_after_sync(input int lines);
  start_frame(1);
  video_wait_line(0);
  if (!vout_vs)
    wait (vout_vs);
  wait (!vout_vs);
  wait (!video_busy);
  start_frame(lines);
endtask

task automatic stop_video();
  video_stop = 1'b1;
  wait (!video_busy);
  video_stop = 1'b0;
endtask

task automatic expect_status(input logic [15:0] expected, input logic [15:0] mask, input string what);
  logic [15:0] status;
  read_status(status);
  if ((status & mask) != (expected & mask))
    report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h under mask 0x%04h", what, status, expected, mask));
endtask

function automatic void figure_print(input string name, input real value);
  $display("FIGURE %s %0.4f", name, value);
endfunction

// ============================================================================
// test=virus: power-virus workload and throughput
// ============================================================================

// +case=full1600 or +case=busy1440 with their line length in +vin_htotal
// runs a busy legal mode through the same steps, for the power comparison
task automatic test_virus();
  string       name;
  real         frame_delay_ns;
  int          lines;
  int          steady;
  longint      duty_from;
  longint      duty_to;
  logic [15:0] status;

  watchdog_us = 800.0;
  if (!$value$plusargs("case=%s", name))
    name = "virus";
  setup_case(name, plusarg_real("vin_period_ns", 10.0), plusarg_int("vin_htotal", 8250));
  video_blank_noise = 1'b0;
  lines = plusarg_int("lines", case_lines_out);

  // Scale registers first, coefficients while input line 0 comes in
  chip_reset(300.0);
  program_registers(case_ctrl | CTRL_SCALER_EN);
  if (name == "virus")
    check(case_ctrl[1], "the virus case does not set STRESS");

  // +out_6bit gives the power of 6-bit output. A data-path reset clears F,
  // so the bench counts it from there.
  if ($test$plusargs("out_6bit")) begin
    monitor_stop();
    write_ctrl(case_ctrl | CTRL_SCALER_EN | CTRL_OUT_6BIT | CTRL_SOFT_RST_DP);
    dither_start(DITHER_NONE);
    write_ctrl(case_ctrl | CTRL_SCALER_EN | CTRL_OUT_6BIT);
    timing_known = 1'b0;
    monitor_start(WATCH_LOCKED);
    expect_6bit = 1'b1;
  end

  frame_delay_ns = coefficients_ns() - video_htotal * vin_period_ns + 1000.0;
  if (frame_delay_ns < 0.0)
    frame_delay_ns = 0.0;
  figure_reset(lines);
  frame_forget();
  if (name == "virus") begin
    fork
      program_coefficients();
      begin
        #(frame_delay_ns);
        video_frame(case_height);
      end
    join_none
  end else begin
    program_coefficients();
    start_frame_after_sync(case_height);
  end

  // Output lines, then status before the last one ends
  wait_lines(lines - 1, 600.0);
  read_status(status);
  check(!status[0], "STATUS.MISSED set during the virus run");
  check(!status[2], "STATUS.FIFO_OVF set during the virus run");
  check(status[5], "STATUS.LOCKED clear during the virus run");
  wait_lines(lines, 100.0);
  void'(judge_lines(0, lines - 1, 0, "virus"));
  check(frame_cuts == 0, "the locked output frame was cut");

  // Steady window: the last lines that follow each other after minimum blanking
  steady = lines - 1;
  while (steady > 0 && line_start[steady] - line_end[steady - 1] <= 2.0 * timing_hblank * core_period_ns)
    steady = steady - 1;
  figure_print("pixels_per_cycle", figure_value());
  $display("FIGURE steady_start_ns %0d", longint'(line_start[steady]));
  $display("FIGURE steady_end_ns %0d", longint'(line_end[lines - 1]));
  note($sformatf("virus: output lines %0d to %0d back to back", steady, lines - 1));
  check(figure_value() >= 1.0, $sformatf("pixels_per_cycle %0.4f below 1.0", figure_value()));
  if (name == "virus")
    check(now_cycles() < 40000, $sformatf("the virus run took %0d core cycles, the limit is 40000", now_cycles()));
  if ($value$plusargs("duty_from_ns=%d", duty_from) && $value$plusargs("duty_to_ns=%d", duty_to))
    check(duty_from >= longint'(line_start[steady]) && duty_to <= longint'(line_end[lines - 1]),
          $sformatf("duty window %0d..%0d ns is not inside the steady window %0d..%0d ns", duty_from, duty_to,
                    longint'(line_start[steady]), longint'(line_end[lines - 1])));
  else if (name == "virus")
    report_error("the virus run needs +duty_from_ns and +duty_to_ns");
  video_stop = 1'b1;
endtask


// ============================================================================
// test=dr01: 1280x720 at 60 Hz, two output lines in some input lines
// ============================================================================

task automatic test_dr01();
  logic [15:0] value;
  int          most;
  int          count;
  int          lines;
  int          active_lines;

  watchdog_us = 2000.0;
  setup_case("dr01", 1000.0 / 74.25, 1650);
  lines = case_lines_out;
  chip_reset(300.0);
  program_registers(case_ctrl | CTRL_SCALER_EN);
  program_coefficients();
  clear_status();

  // Lock frame: its line 0 could begin before the sync lines end, so the
  // frame is not output and STATUS.MISSED stays clear
  start_frame(4);
  video_wait_line(0);
  if (!vout_vs)
    wait (vout_vs);
  wait (!vout_vs);
  active_lines = 0;
  while (video_busy) begin
    @(posedge vout_de or negedge video_busy);
    if (vout_de)
      active_lines = active_lines + 1;
  end
  check(active_lines == 0, $sformatf("dr01: %0d active lines output from the lock frame", active_lines));
  expect_status(STATUS_LOCKED, STATUS_MISSED | STATUS_FRAME_ABORT | STATUS_LOCKED, "dr01: lock frame");

  // The next frame starts after the sync lines
  figure_reset(lines);
  start_frame(case_lines_in + 4);

  wait_lines(lines, 1500.0);
  void'(judge_lines(0, lines - 1, 0, "dr01"));
  expect_status(STATUS_LOCKED, STATUS_MISSED | STATUS_FIFO_OVF | STATUS_LOCKED, "dr01");
  figure_print("pixels_per_cycle", figure_value());
  check(figure_value() >= 1.0, $sformatf("dr01: pixels_per_cycle %0.4f below 1.0", figure_value()));

  // Measured input timing: 1650 and 1280 pixel clocks at 74.25 MHz in core cycles
  reg_read(REG_IN_PERIOD, value);
  check(value >= 16'd2220 && value <= 16'd2224, $sformatf("dr01: IN_PERIOD %0d, expected 2222", value));
  reg_read(REG_IN_ACTIVE, value);
  check(value >= 16'd1718 && value <= 16'd1740, $sformatf("dr01: IN_ACTIVE %0d, expected about 1724", value));

  // Output line starts within each input line period
  most = 0;
  for (int i = 0; i + 1 < video_line_start.size(); i++) begin
    count = 0;
    for (int k = 0; k < lines; k++)
      if (line_start[k] >= video_line_start[i] && line_start[k] < video_line_start[i + 1])
        count = count + 1;
    if (count > most)
      most = count;
  end
  note($sformatf("dr01: at most %0d output lines started within one input line", most));
  check(most >= 2, "dr01: no input line period held two output line starts");

  stop_video();
endtask

// ============================================================================
// test=dr02: programming and free run with clk_vin stopped
// ============================================================================

task automatic test_dr02();
  logic [15:0] burst [$];
  logic [15:0] value;

  watchdog_us = 2000.0;
  vin_clock_stop();
  chip_reset(300.0);
  monitor_start(WATCH_FREE);

  // Every register written and read back with no input clock
  reg_expect(REG_ID, 16'hAD51);
  burst = '{16'd24, 16'd40, 16'd1700, 16'd2, 16'd3, 16'd1, 16'd906, 16'h1234, 16'h0056};
  reg_write_burst(REG_OUT_HSYNC, burst);
  for (int i = 0; i < burst.size(); i++)
    reg_expect(REG_OUT_HSYNC + 7'(i), burst[i]);

  // Soft resets set and cleared with clk_vin stopped
  write_ctrl(CTRL_SOFT_RST_VIN);
  reg_expect(REG_CTRL, CTRL_SOFT_RST_VIN);
  write_ctrl(16'h0000);
  reg_expect(REG_CTRL, 16'h0000);

  // A datapath soft reset starts a free-run frame with the new panel timing
  monitor_stop();
  write_ctrl(CTRL_SOFT_RST_DP);
  write_ctrl(16'h0000);
  timing_known = 1'b0;
  monitor_start(WATCH_FREE);
  reg_expect(REG_CTRL, 16'h0000);

  // Free run: background in the active area, the grid of the new timing
  wait (vout_vs);
  wait (!vout_vs);
  repeat (6) @(posedge vout_de);
  @(negedge vout_de);
  check(timing_known && timing_htotal == 1700, "dr02: no output frame start after the soft reset");
  expect_status(16'h0000, STATUS_LOCKED | STATUS_MISSED | STATUS_FIFO_OVF, "dr02 free run");

  // Background acts at once
  background_hold_from = $realtime;
  background_hold_until = $realtime + 1.0e9;
  reg_write(REG_BG_B, 16'h00C3);
  reg_write(REG_BG_RG, 16'hA55A);
  background_hold_until = $realtime + 100.0;
  repeat (2) @(negedge vout_de);
  monitor_stop();

  // The input path works after the soft reset cleared with no clock
  setup_case("virus", 10.0, 3000);
  monitor_start(WATCH_LOCKED);
  program_registers(case_ctrl | CTRL_SCALER_EN);
  program_coefficients();
  start_frame_after_sync(case_height);
  wait_lines(3, 1000.0);
  void'(judge_lines(0, 2, 0, "dr02 after the soft reset"));
  stop_video();
endtask

// ============================================================================
// test=dr04: SPI frames, back-to-back writes and rst_n within a transfer
// ============================================================================

task automatic reset_values_check(input string what);
  for (int address = 0; address < 128; address++) begin
    if (address == REG_IN_ACTIVE || address == REG_IN_PERIOD || address == REG_IN_LINES)
      continue;
    if (address == REG_STATUS)
      reg_expect(7'(address), 16'h0000, STATUS_STICKY | STATUS_COEF_PENDING | STATUS_LOCKED);
    else
      reg_expect(7'(address), mirror[address]);
  end
  note({what, ": reset values checked"});
endtask

// rst_n low for 200 ns from rising edge `clock` of the frame in progress
task automatic reset_at_clock(input int clock);
  wait (spi_edges == clock && spi_cs_n == 1'b0);
  #(spi_half_ns / 2.0);
  monitor_stop();
  rst_n = 1'b0;
  #(RESET_MIN_NS);
  rst_n = 1'b1;
  mirror_reset();
  timing_load();
  monitor_start(WATCH_LOCKED);
endtask

task automatic spi_partial_frame(input int clocks);
  bit sampled;
  wait (!spi_busy);
  spi_busy = 1'b1;
  spi_edges = 0;
  spi_cs_n = 1'b0;
  for (int i = 0; i < clocks; i++)
    spi_bit(i % 3 == 0, sampled);
  spi_cs_n = 1'b1;
  #(spi_gap_ns);
  spi_busy = 1'b0;
endtask

task automatic test_dr04();
  logic [15:0] value;
  logic [15:0] burst [$];
  logic [63:0] words [$];
  int          unlisted [$];

  watchdog_us = 3000.0;
  vin_clock_start(10.0);
  spi_gap_ns = 25.0;
  chip_reset(300.0);
  reset_values_check("after rst_n");

  // Back-to-back single writes, spi_cs_n high for 25 ns between frames
  reg_write(REG_OUT_HSYNC, 16'd28);
  reg_write(REG_OUT_HSYNC, 16'd30);
  reg_write(REG_BG_RG, 16'h1357);
  reg_write(REG_BG_B, 16'h009B);
  reg_write(REG_IN_WIDTH, 16'd640);
  reg_write(REG_IN_HEIGHT, 16'd480);
  reg_expect(REG_OUT_HSYNC, 16'd30);
  reg_expect(REG_BG_RG, 16'h1357);
  reg_expect(REG_BG_B, 16'h009B);
  reg_expect(REG_IN_WIDTH, 16'd640);
  reg_expect(REG_IN_HEIGHT, 16'd480);

  // Field widths: unused bits read 0
  for (int address = REG_IN_WIDTH; address <= REG_COEF_DATA3; address++) begin
    if (register_mask(7'(address)) == 16'h0000 || address == REG_COEF_ADDR)
      continue;
    reg_write(7'(address), 16'hFFFF);
    reg_expect(7'(address), register_mask(7'(address)));
  end
  reg_write(REG_CTRL, CTRL_STRESS | CTRL_SCALER_EN);
  reg_expect(REG_CTRL, CTRL_STRESS | CTRL_SCALER_EN);
  reg_write(REG_CTRL, 16'h0000);

  // Bursts: the panel timing block in one frame
  burst = '{16'd32, 16'd64, 16'd1760, 16'd3, 16'd20, 16'd3, 16'd926, 16'h0000, 16'h0000};
  reg_write_burst(REG_OUT_HSYNC, burst);
  for (int i = 0; i < burst.size(); i++)
    reg_expect(REG_OUT_HSYNC + 7'(i), burst[i]);
  burst = '{16'd1024, 16'd768, 16'h2000, 16'h0000, 16'h2000, 16'h0000, 16'h3044, 16'h08A3};
  reg_write_burst(REG_IN_WIDTH, burst);
  for (int i = 0; i < burst.size(); i++)
    reg_expect(REG_IN_WIDTH + 7'(i), burst[i]);

  // Coefficient burst: DATA3 wraps to DATA0 and COEF_ADDR counts the words
  words = '{64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210, 64'h0F0F_F0F0_3C3C_C3C3};
  coef_write_run(1'b1, 6'd5, words);
  reg_expect(REG_COEF_ADDR, 16'h0048);
  reg_expect(REG_COEF_DATA0, 16'hC3C3);
  reg_expect(REG_COEF_DATA0 + 7'd1, 16'h3C3C);
  reg_expect(REG_COEF_DATA0 + 7'd2, 16'hF0F0);
  reg_expect(REG_COEF_DATA3, 16'h0F0F);
  expect_status(16'h0000, STATUS_COEF_PENDING | STATUS_COEF_DROP, "dr04 coefficient burst");

  // COEF_ADDR counts on 7 bits, from the last vertical word into the horizontal SRAM
  coef_write_run(1'b0, 6'd63, '{64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888});
  reg_expect(REG_COEF_ADDR, 16'h0041);
  wait_coef_idle();

  // Sticky bits clear on a written 1 only
  monitor_stop();
  write_ctrl(CTRL_SOFT_RST_DP);
  reg_write(REG_COEF_DATA3, 16'h0001);
  write_ctrl(16'h0000);
  timing_known = 1'b0;
  monitor_start(WATCH_LOCKED);
  expect_status(STATUS_COEF_DROP, STATUS_COEF_DROP, "COEF_DATA3 during SOFT_RST_DP");
  reg_write(REG_STATUS, ~STATUS_COEF_DROP);
  expect_status(STATUS_COEF_DROP, STATUS_COEF_DROP, "STATUS written with COEF_DROP at 0");
  reg_write(REG_STATUS, STATUS_COEF_DROP);
  expect_status(16'h0000, STATUS_COEF_DROP, "STATUS written with COEF_DROP at 1");

  // Unlisted addresses read 0, read-only registers keep their value
  unlisted = '{'h0C, 'h0D, 'h0E, 'h0F, 'h19, 'h1F, 'h25, 'h2F, 'h33, 'h40, 'h55, 'h7F};
  foreach (unlisted[i]) begin
    reg_write(7'(unlisted[i]), 16'hFFFF);
    reg_expect(7'(unlisted[i]), 16'h0000);
  end
  reg_write(REG_ID, 16'h0000);
  reg_expect(REG_ID, 16'hAD51);
  reg_write(REG_BIST_STATUS, 16'hFFFF);
  reg_expect(REG_BIST_STATUS, 16'h0000);

  // A frame cut short by spi_cs_n is ignored
  reg_write(REG_BG_B, 16'h0011);
  spi_partial_frame(13);
  spi_partial_frame(23);
  reg_expect(REG_BG_B, 16'h0011);
  reg_expect(REG_ID, 16'hAD51);

  // rst_n within a write frame: the rest of the frame is ignored
  for (int clock = 2; clock <= 23; clock += 7) begin
    reg_write(REG_BG_B, 16'h00A5);
    fork
      reset_at_clock(clock);
    join_none
    reg_write(REG_BG_B, 16'h005A);
    mirror_reset();
    #(SPI_AFTER_RESET);
    reg_expect(REG_BG_B, 16'h0000);
  end

  // rst_n at clocks 2 to 5 of a read frame: no data, and the next read works
  for (int clock = 2; clock <= 5; clock++) begin
    reg_write(REG_BG_B, 16'h00A5);
    fork
      reset_at_clock(clock);
    join_none
    reg_read(REG_BG_B, value);
    check(value == 16'h0000, $sformatf("read frame with rst_n at clock %0d returned 0x%04h", clock, value));
    mirror_reset();
    #(SPI_AFTER_RESET);
    reg_expect(REG_ID, 16'hAD51);
    reg_expect(REG_BG_B, 16'h0000);
  end

  // A read in the first frame after each soft reset
  write_ctrl(CTRL_SOFT_RST_VIN);
  reg_expect(REG_CTRL, CTRL_SOFT_RST_VIN);
  write_ctrl(16'h0000);
  reg_expect(REG_CTRL, 16'h0000);
  monitor_stop();
  write_ctrl(CTRL_SOFT_RST_DP);
  reg_expect(REG_CTRL, CTRL_SOFT_RST_DP);
  write_ctrl(16'h0000);
  reg_expect(REG_CTRL, 16'h0000);
  reg_expect(REG_ID, 16'hAD51);
  spi_gap_ns = 50.0;
endtask

// ============================================================================
// test=dr05: an overloaded input drives the throughput figure below 1.0
// ============================================================================

task automatic test_dr05();
  logic [15:0] status;
  int          lines;

  watchdog_us = 2000.0;
  setup_case("virus", 10.0, plusarg_int("vin_htotal", 2000));
  video_source = SOURCE_FLAT;
  video_colour = 24'h406080;
  expect_flat = 1'b1;
  expect_flat_colour = video_colour;
  lines = plusarg_int("lines", 24);
  chip_reset(300.0);
  program_registers(case_ctrl | CTRL_SCALER_EN);
  program_coefficients();
  clear_status();
  figure_reset(lines);
  start_frame_after_sync(case_height);

  wait_lines(lines, 1500.0);
  read_status(status);
  figure_print("pixels_per_cycle", figure_value());
  check(figure_value() < 1.0, $sformatf("dr05: pixels_per_cycle %0.4f under overload, expected below 1.0", figure_value()));
  check(status[0], "dr05: STATUS.MISSED not set under overload");
  void'(judge_lines(0, lines - 1, 1, "dr05"));
  expect_flat = 1'b0;
  stop_video();
endtask

// ============================================================================
// test=dr06: memory BIST in func mode and in bist mode, input clock and blanking
// outputs in shift mode
// ============================================================================

// Sessions of the SRAM models: 1 func, 2 bist, 3 bist with a single-port
// fault (+sram_fault_1p=3), 4 func with a two-port fault (+sram_fault_2p=4), 5 func
task automatic bist_func_run(input logic [15:0] expected, input string what);
  logic [15:0] value;
  logic        running_seen;
  realtime     started;
  running_seen = 1'b0;
  write_ctrl(CTRL_BIST_START);
  reg_read(REG_CTRL, value);
  check(value[4] == 1'b0, {what, ": CTRL.BIST_START does not read 0"});
  started = $realtime;
  forever begin
    reg_read(REG_BIST_STATUS, value);
    if ((value & BIST_RUNNING) != 16'h0000)
      running_seen = 1'b1;
    if ((value & BIST_DONE) != 16'h0000 || $realtime - started > 2000000.0)
      break;
  end
  note($sformatf("%s: BIST_STATUS 0x%04h after %0.0f us", what, value, ($realtime - started) / 1000.0));
  check(running_seen, {what, ": BIST_STATUS.RUNNING never seen"});
  check(value == expected, $sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", what, value, expected));
endtask

task automatic bist_mode_run(input logic fail_expected, input string what);
  realtime     started;
  logic [15:0] value;
  chip_reset(300.0, MODE_BIST);
  core_cycles(8);
  check(!vout_de, {what, ": vout_de (BIST done) high as the run starts"});
  started = $realtime;
  while (!vout_de && $realtime - started < 2000000.0)
    core_cycles(64);
  note($sformatf("%s: done after %0.0f us", what, ($realtime - started) / 1000.0));
  check(vout_de, {what, ": vout_de (BIST done) never rose"});
  check(vout_hs == fail_expected, $sformatf("%s: vout_hs (BIST fail) is %0d", what, vout_hs));
  core_cycles(100);
  check(vout_de && vout_hs == fail_expected, {what, ": done and fail do not hold"});

  // The SPI port works as in func mode, so every frame is decoded
  reg_read(REG_BIST_STATUS, value);
  check(value[1:0] == {fail_expected, 1'b1} && value[12] == 1'b0,
        $sformatf("%s: BIST_STATUS 0x%04h in the first SPI frame", what, value));
  reg_expect(REG_ID, 16'hAD51);
endtask

// In shift mode clk_spi is clk_core, so the one frame decoded after rst_n
// starts at the first clk_core edge after the release and never ends. It
// writes CTRL, then the reset values up to COEF_ADDR, and from there the burst
// stays on COEF_DATA0 to COEF_DATA3, which take zeros.
task automatic shift_spi_stream(input logic [15:0] ctrl);
  spi_out = {};
  spi_push(16'd0, 1);
  spi_push({9'd0, REG_CTRL}, 7);
  spi_push(ctrl, 16);
  for (int address = REG_STATUS; address <= REG_COEF_ADDR; address++)
    spi_push(mirror[address], 16);
  foreach (spi_out[i]) begin
    spi_mosi = spi_out[i];
    @(negedge clk_core);
  end
  spi_mosi = 1'b0;
endtask

// Input frame on clk_core, pins changing on its falling edge
task automatic shift_video_frame(input int lines, input int width, input int htotal);
  @(negedge clk_core);
  vin_vs = 1'b1;
  repeat (video_vsync)
    @(negedge clk_core);
  vin_vs = 1'b0;
  repeat (video_vporch)
    @(negedge clk_core);
  for (int line = 0; line < lines; line++)
    for (int x = 0; x < htotal; x++) begin
      vin_de = x < width;
      {vin_r, vin_g, vin_b} = x < width ? video_colour : 24'd0;
      @(negedge clk_core);
    end
  video_idle();
endtask

// In shift mode vout_r shows the scan outputs, and each chain ends at the
// output register of its vout_r bit (specification, section 11.1). With
// scan_en low that register loads as in func mode, so outside the active
// area vout_r is 0 (section 9). In the RTL the chains are not yet stitched
// and the scan outputs are tied low, which reads 0 there too.
bit shift_blank_watch = 1'b0;
int shift_blank_samples;
int shift_blank_wrong;

always @(negedge clk_core) begin
  if (shift_blank_watch && !vout_de) begin
    shift_blank_samples = shift_blank_samples + 1;
    if (vout_r !== 8'h00) begin
      if (shift_blank_wrong == 0)
        report_error($sformatf("shift mode: vout_r is 0x%02h outside the active area", vout_r));
      shift_blank_wrong = shift_blank_wrong + 1;
    end
  end
end

// Shift mode with clk_vin stopped: the input domain runs on clk_core at
// 25 MHz, so an input frame start on the vin pins ends the free-run frame
task automatic shift_input_run();
  int waited;
  int limit;
  bit rose;

  monitor_stop();
  spi_idle();
  rst_n = 1'b0;
  #(RESET_MIN_NS / 4.0);
  test_mode = 2'b01;
  scan_en = 1'b0;
  vin_clock_stop();
  video_idle();
  core_period_ns = 40.0;
  #(RESET_MIN_NS);
  mirror_reset();
  timing_load();

  // clk_spi edges are clk_core edges, so rst_n rises between two of them
  @(negedge clk_core);
  #(core_period_ns / 4.0);
  spi_cs_n = 1'b0;
  rst_n = 1'b1;
  shift_blank_samples = 0;
  shift_blank_wrong = 0;
  shift_blank_watch = 1'b1;
  shift_spi_stream(CTRL_SCALER_EN);

  // After the sync lines of the reset frame, one input frame
  waited = 0;
  while (vout_vs && waited < (timing_vsync + 1) * timing_htotal) begin
    @(posedge clk_core);
    waited = waited + 1;
  end
  check(!vout_vs, "shift mode: vout_vs of the free-run frame after rst_n does not end");
  core_cycles(100);
  limit = 2 * timing_htotal;
  fork
    shift_video_frame(2, 1024, 1100);
    begin
      // The free-run frame ends at once and its sync lines follow
      wait (vin_de);
      waited = 0;
      while (!vout_vs && waited < limit) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      rose = vout_vs;
    end
  join
  note($sformatf("shift mode: vout_vs rose %0d cycles after the first input pixel", waited));
  check(rose, $sformatf("shift mode: no vout_vs within %0d cycles of an input frame start with clk_vin stopped",
                        limit));
  shift_blank_watch = 1'b0;
  note($sformatf("shift mode: vout_r read 0 in %0d of %0d cycles outside the active area",
                 shift_blank_samples - shift_blank_wrong, shift_blank_samples));
  check(shift_blank_samples > 1000, "shift mode: too few cycles outside the active area to judge vout_r");

  // Back to func mode at 100 MHz
  spi_cs_n = 1'b1;
  rst_n = 1'b0;
  #(RESET_MIN_NS / 4.0);
  test_mode = MODE_FUNC;
  core_period_ns = 10.0;
  vin_clock_start(10.0);
  chip_reset(RESET_MIN_NS);
  reg_expect(REG_ID, 16'hAD51);
endtask

task automatic test_dr06();
  watchdog_us = 8000.0;
  vin_clock_start(10.0);
  chip_reset(300.0);
  bist_func_run(BIST_DONE, "func BIST");
  bist_mode_run(1'b0, "bist mode");
  bist_mode_run(1'b1, "bist mode, fault in the coefficient SRAMs");
  chip_reset(300.0);
  bist_func_run(BIST_DONE | BIST_FAIL | 16'h03FC, "func BIST, fault in the line SRAMs");
  bist_func_run(BIST_DONE, "func BIST again");
  expect_status(16'h0000, STATUS_STICKY, "after BIST");
  shift_input_run();
endtask

// ============================================================================
// test=dr08: 2048-pixel input with clk_vin slowed or stopped within a line
// ============================================================================

// A locked output line, from from_line on, that starts while an input line is being written
task automatic wait_line_while_writing(input int from_line, output int k);
  k = -1;
  while (k < 0 && frame_line < case_lines_out - 1) begin
    @(posedge vout_de);
    @(negedge clk_core);
    if (frame_line >= from_line && video_active)
      k = frame_line;
  end
endtask

task automatic test_dr08();
  int          slow_line;
  int          fast_line;
  int          stop_line;
  int          line;
  int          black;
  logic [15:0] status;

  watchdog_us = 3000.0;
  setup_case("wide2048", 10.0, plusarg_int("vin_htotal", 2200));
  chip_reset(300.0);
  program_registers(case_ctrl | CTRL_SCALER_EN);
  program_coefficients();
  clear_status();
  start_frame_after_sync(case_lines_in + 4);

  // 1% slower from 100 cycles into an output line, until the next input line
  wait_line_while_writing(1, slow_line);
  core_cycles(100);
  vin_period_ns = 10.1;
  line = video_line;
  video_wait_line(line + 1);
  vin_period_ns = 10.0;

  // 10% slower
  wait_line_while_writing(slow_line + 1, fast_line);
  core_cycles(100);
  vin_period_ns = 11.0;
  line = video_line;
  video_wait_line(line + 1);
  vin_period_ns = 10.0;

  // Stopped for two input line times within a line: the output runs out of written pixels
  wait_line_while_writing(fast_line + 1, stop_line);
  core_cycles(100);
  vin_clock_stop();
  #(44000.0);
  vin_clock_start(10.0);

  // Each line is right, or right up to a column and black from there on
  wait_lines(case_lines_out, 1000.0);
  read_status(status);
  check(slow_line >= 0 && fast_line >= 0 && stop_line >= 0,
        $sformatf("dr08: no output line started while an input line came in (1%% %0d, 10%% %0d, stop %0d)",
                  slow_line, fast_line, stop_line));
  note($sformatf("dr08: slowed 1%% in output line %0d, 10%% in line %0d, stopped in line %0d", slow_line, fast_line, stop_line));
  void'(judge_lines(0, case_lines_out - 1, 1, "dr08"));
  black = 0;
  for (int k = 0; k < case_lines_out; k++)
    if (line_bad[k] > 0 && line_black_tail[k])
      black = black + 1;
  note($sformatf("dr08: %0d lines ended in black, STATUS 0x%04h", black, status));
  check(black == 0 || status[0], "dr08: output lines ended in black without STATUS.MISSED");
  check(status[0], "dr08: STATUS.MISSED not set after clk_vin stopped within a line");
  check(stop_line < 0 || black > 0, "dr08: no output line ended in black after clk_vin stopped");
  stop_video();
endtask

// ============================================================================
// test=coef: coefficient writes during active video and across SOFT_RST_DP,
// and the class choice between smooth and sharp words
// ============================================================================

task automatic program_single_tap(input int vertical, input int horizontal);
  logic [63:0] run [$];
  int          i;
  i = 0;
  while (i < case_coef_data.size()) begin
    run = {};
    run.push_back(single_tap_word(case_coef_select[i] ? horizontal : vertical));
    i = i + 1;
    while (i < case_coef_data.size() && case_coef_select[i] == case_coef_select[i - 1]
           && case_coef_word[i] == case_coef_word[i - 1] + 6'd1) begin
      run.push_back(single_tap_word(case_coef_select[i] ? horizontal : vertical));
      i = i + 1;
    end
    coef_write_run(case_coef_select[i - 1], case_coef_word[i - run.size()], run);
  end
endtask

task automatic test_coef();
  int          centre;
  int          lines;
  logic [15:0] status;
  logic [63:0] words [$];
  logic [5:0]  dropped;
  bit          steady;

  watchdog_us = 2000.0;
  setup_case("virus", 10.0, 3000);
  lines = 8;
  centre = (case_h_taps - 1) >> 1;
  chip_reset(300.0);
  program_registers(CTRL_SCALER_EN);

  // Every word passes one pixel: vertical tap 1 (line m), horizontal tap at column c
  program_single_tap(1, centre);
  for (int phase = 0; phase < 32; phase++)
    vertical_tap_of_phase[phase] = 1;
  expect_single_tap(lines + 4, centre);
  start_frame_after_sync(case_height);

  // Two words in one active line: the second, a word the output uses, finds the queue full
  dropped = 6'd1;
  foreach (case_coef_word[i])
    if (case_coef_select[i] && case_coef_word[i] != 6'd0 && dropped == 6'd1)
      dropped = case_coef_word[i];
  wait (frame_line == 2 && vout_de);
  words = '{single_tap_word(centre), single_tap_word(centre + 1)};
  coef_write_run(1'b1, dropped - 6'd1, words);
  steady = vout_de;
  read_status(status);
  if (steady && vout_de && frame_line == 2)
    check(status[4], "coef: COEF_PENDING clear while a word waits for the end of the active line");
  check(status[1], "coef: COEF_DROP not set by a write that found the queue full");
  wait_coef_idle();
  clear_status();
  expect_status(16'h0000, STATUS_COEF_DROP | STATUS_COEF_PENDING, "coef: after clearing COEF_DROP");
  wait_lines(lines, 500.0);
  void'(judge_lines(0, lines - 1, 0, "coef, words written during active video"));

  // A word queued in an active line completes across SOFT_RST_DP
  wait (frame_line == lines + 1 && vout_de);
  coef_write(1'b0, 6'h00, single_tap_word(2));
  monitor_stop();
  write_ctrl(CTRL_SCALER_EN | CTRL_SOFT_RST_DP);
  write_ctrl(CTRL_SCALER_EN);
  timing_known = 1'b0;
  monitor_start(WATCH_LOCKED);
  expect_status(16'h0000, STATUS_COEF_DROP | STATUS_COEF_PENDING, "coef: queued word across SOFT_RST_DP");
  coef_write(1'b0, 6'h20, single_tap_word(2));
  wait_coef_idle();
  stop_video();

  // Output lines at vertical phase 0 now take line m + 1
  vertical_tap_of_phase[0] = 2;
  expect_single_tap(lines, centre);
  start_frame_after_sync(case_height);
  wait_lines(lines, 500.0);
  void'(judge_lines(0, lines - 1, 0, "coef, after the queued word"));
  expect_status(16'h0000, STATUS_COEF_DROP | STATUS_MISSED, "coef: end");
  stop_video();

  // Class per pixel: smooth words pass (m, c), sharp words pass (m + 1, c + 1)
  coef_write(1'b0, 6'h00, single_tap_word(1));
  wait_coef_idle();
  coef_write(1'b0, 6'h20, single_tap_word(2));
  wait_coef_idle();
  coef_write(1'b1, 6'h00, single_tap_word(centre));
  wait_coef_idle();
  coef_write(1'b1, 6'h20, single_tap_word(centre + 1));
  wait_coef_idle();
  reg_write_burst(REG_IN_WIDTH, '{16'd1600, 16'd900, 16'h4000, 16'h0000, 16'h4000, 16'h0000,
                                 SPLIT_CLS_THRESH, 16'h08A2});
  expect_split_classes(lines, 1600, 900, 2, 20, 8);

  // Gaps of one and two pixels between lines, so the last writes of a line
  // meet the reads for the next line's first pixels at either parity
  video_source = SOURCE_SPLIT;
  video_width = 1600;
  video_htotal = 1601;
  video_odd_longer = 1;
  start_frame_after_sync(lines + 2);
  wait_lines(lines, 500.0);
  void'(judge_lines(0, lines - 1, 0, "coef, classes of the split picture"));
  stop_video();

  // The same at 50 MHz, where the next line's reads reach every other cycle:
  // an even last-but-one pixel then drains from the hold register in the
  // cycle in which the odd last pixel is written directly
  vin_clock_start(20.0);
  expect_split_classes(lines, 1600, 900, 2, 20, 8);
  start_frame_after_sync(lines + 2);
  wait_lines(lines, 500.0);
  void'(judge_lines(0, lines - 1, 0, "coef, classes of the split picture at 50 MHz"));
  stop_video();
  vin_clock_start(10.0);
  video_odd_longer = 0;
endtask

// ============================================================================
// test=frames: a short input frame, then a frame that locks again
// ============================================================================

task automatic test_frames();
  logic [15:0] status;
  logic [15:0] value;
  int          short_lines;
  int          done;

  watchdog_us = 16000.0;
  short_lines = plusarg_int("short_lines", 600);
  setup_case("virus", 10.0, 1950);
  chip_reset(300.0);

  // 1024x768 programmed, short_lines sent, flat content
  reg_write_burst(REG_IN_WIDTH, '{16'd1024, 16'd768, 16'd10486, 16'hF47B, 16'd13981, 16'hFB4E});
  reg_write_burst(REG_BG_RG, '{16'h1234, 16'h0056});
  write_ctrl(CTRL_SCALER_EN);
  program_coefficients();
  video_source = SOURCE_FLAT;
  video_width = 1024;
  expect_none();
  start_frame_after_sync(short_lines);
  wait (!video_busy);
  expect_status(STATUS_LOCKED, STATUS_LOCKED | STATUS_FRAME_ABORT, "frames: at the end of the short frame");

  // The output keeps running, locked and black, after the input ends
  done = frame_lines_done;
  wait_lines(done + 16, 500.0);
  check(frame_line >= 0, "frames: the output frame ended after the short input frame");
  expect_status(STATUS_LOCKED, STATUS_LOCKED | STATUS_FRAME_ABORT, "frames: lines after the short frame");

  // The next frame aborts the output frame and locks again
  program_registers(case_ctrl | CTRL_SCALER_EN);
  clear_status();
  video_source = SOURCE_CASE;
  video_width = case_width;
  video_htotal = 3000;
  expect_from_case();
  start_frame(case_height);
  video_wait_line(1);
  read_status(status);
  check(status[3], "frames: STATUS.FRAME_ABORT not set by a frame start in output line < 900");
  reg_read(REG_IN_LINES, value);
  check(value == 16'(short_lines), $sformatf("frames: IN_LINES %0d, expected %0d", value, short_lines));
  wait_lines(3, 500.0);
  void'(judge_lines(0, 2, 0, "frames, frame after the short one"));
  check(frame_after_vsync, "frames: no vertical sync between the ended output frame and the new line 0");
  stop_video();

  // Input stops: the generator stays locked and black, not background
  done = frame_lines_done;
  wait_lines(done + 12, 500.0);
  expect_status(STATUS_LOCKED, STATUS_LOCKED, "frames: 12 lines after the input stopped");
endtask
