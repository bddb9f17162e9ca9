// ============================================================================
// admiral_tb_resets.svh  --  reset runs: rst_n and the two soft resets
// ============================================================================

// ============================================================================
// Steps
// ============================================================================

// A fresh input frame after a reset: its first lines match the model
task automatic check_next_frame(input int lines, input string what);
  logic [15:0] status;
  stop_video();
  expect_from_case();
  start_frame_after_sync(case_height);
  video_wait_line(1);
  clear_status();
  wait_lines(lines, 500.0);
  read_status(status);
  check(!status[0], {what, ": STATUS.MISSED set"});
  check(!status[2], {what, ": STATUS.FIFO_OVF set"});
  void'(judge_lines(0, lines - 1, 0, what));
endtask

// Short vertical blanking, so that a frame after a reset locks sooner
task automatic program_short_blanking();
  reg_write_burst(REG_OUT_HTOTAL, '{16'd1700, 16'd1, 16'd20, 16'd1});
endtask

task automatic program_after_reset();
  program_registers(case_ctrl | CTRL_SCALER_EN);
  program_short_blanking();
endtask

// Time of the next input line start, from a line in progress
task automatic next_line_start(output realtime start);
  int line;
  line = video_line;
  video_wait_line(line + 1);
  start = video_line_start[video_line_start.size() - 1];
endtask

// The CTRL write whose last rising clk_spi edge falls at `edge_time`
task automatic ctrl_write_at(input realtime edge_time, input logic [15:0] value);
  realtime lead;
  lead = 23.0 * 2.0 * spi_half_ns + spi_half_ns;
  if (edge_time - lead > $realtime)
    #(edge_time - lead - $realtime);
  write_ctrl(value);
endtask

task automatic soft_reset_pulse(input realtime edge_time, input logic [15:0] bits, input string what);
  if ((bits & CTRL_SOFT_RST_DP) != 16'h0000)
    monitor_stop();
  ctrl_write_at(edge_time, case_ctrl | CTRL_SCALER_EN | bits);
  write_ctrl(case_ctrl | CTRL_SCALER_EN);
  reg_expect(REG_CTRL, case_ctrl | CTRL_SCALER_EN);
  if ((bits & CTRL_SOFT_RST_DP) != 16'h0000) begin
    timing_known = 1'b0;
    monitor_start(WATCH_LOCKED);
  end
endtask

// rst_n low for low_ns from `start`, then the 100 ns before the first SPI frame
task automatic reset_pulse_at(input realtime start, input real low_ns);
  if (start > $realtime)
    #(start - $realtime);
  monitor_stop();
  rst_n = 1'b0;
  #(low_ns);
  rst_n = 1'b1;
  mirror_reset();
  timing_load();
  monitor_start(WATCH_LOCKED);
  #(SPI_AFTER_RESET);
endtask

// ============================================================================
// test=resets
// ============================================================================

task automatic test_resets();
  logic [15:0] value;
  logic [15:0] expected;
  realtime     start;
  int          points;

  watchdog_us = 6000.0;
  spi_gap_ns = 25.0;

  // Minimum rst_n from the start state, clk_vin at its slowest
  vin_clock_start(50.0);
  chip_reset(RESET_MIN_NS);
  reset_values_check("minimum rst_n from the start state");

  // rst_n from every rising clk_spi edge of a write frame
  for (int clock = 1; clock <= 24; clock++) begin
    fork
      reset_at_clock(clock);
    join_none
    reg_write(REG_BG_B, 16'h00A5);
    wait (rst_n);
    mirror_reset();
    #(SPI_AFTER_RESET);
    reg_read(REG_ID, value);
    check(value == 16'hAD51, $sformatf("first read after rst_n at clock %0d of a write frame returned 0x%04h", clock, value));
    reg_expect(REG_BG_B, 16'h0000);
    reg_expect(REG_CTRL, 16'h0000);
  end

  // rst_n from every rising clk_spi edge of a read frame: bits sampled after it are 0
  for (int clock = 1; clock <= 32; clock++) begin
    reg_write(REG_BG_B, 16'h005A);
    fork
      reset_at_clock(clock);
    join_none
    reg_read(REG_BG_B, value);
    expected = 16'h0000;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (32 - bit_index <= clock)
        expected[bit_index] = 1'(16'h005A >> bit_index);
    check(value == expected, $sformatf("read frame with rst_n at clock %0d returned 0x%04h, expected 0x%04h",
                                       clock, value, expected));
    wait (rst_n);
    mirror_reset();
    #(SPI_AFTER_RESET);
    reg_read(REG_ID, value);
    check(value == 16'hAD51, $sformatf("first read after rst_n at clock %0d of a read frame returned 0x%04h", clock, value));
    reg_expect(REG_BG_B, 16'h0000);
  end

  // Traffic on every port
  setup_case("virus", 13.0, 1000);
  program_after_reset();
  program_coefficients();
  check_next_frame(3, "resets: first frame");

  // rst_n alone while a write frame, an input line and an output line are in progress
  wait (vout_de && video_active);
  fork
    reset_at_clock(10);
  join_none
  reg_write_burst(REG_OUT_HSYNC, '{16'd20, 16'd60, 16'd1800});
  mirror_reset();
  reg_expect(REG_ID, 16'hAD51);
  reg_expect(REG_OUT_HSYNC, 16'd32);
  expect_status(16'h0000, STATUS_STICKY | STATUS_COEF_PENDING, "resets: after rst_n in traffic");
  program_after_reset();
  check_next_frame(3, "resets: after rst_n in traffic");

  // Each soft reset alone, then both, at their shortest: two back-to-back writes
  next_line_start(start);
  soft_reset_pulse(start + 500.0, CTRL_SOFT_RST_VIN, "SOFT_RST_VIN");
  check_next_frame(3, "resets: after SOFT_RST_VIN in traffic");
  next_line_start(start);
  soft_reset_pulse(start + 500.0, CTRL_SOFT_RST_DP, "SOFT_RST_DP");
  check_next_frame(3, "resets: after SOFT_RST_DP in traffic");
  next_line_start(start);
  soft_reset_pulse(start + 500.0, CTRL_SOFT_RST_VIN | CTRL_SOFT_RST_DP, "both soft resets");
  check_next_frame(3, "resets: after both soft resets in traffic");

  // rst_n while both soft resets are set
  monitor_stop();
  write_ctrl(case_ctrl | CTRL_SCALER_EN | CTRL_SOFT_RST_VIN | CTRL_SOFT_RST_DP);
  reset_pulse_at($realtime, RESET_MIN_NS);
  reg_expect(REG_CTRL, 16'h0000);
  program_after_reset();
  check_next_frame(3, "resets: after rst_n with both soft resets set");

  // rst_n over the cycles of a FIFO crossing, clk_vin at 13 ns against 10 ns
  points = plusarg_int("reset_points", 8);
  for (int point = 0; point < points; point++) begin
    next_line_start(start);
    reset_pulse_at(start + 400.0 + 5.3 * point, RESET_MIN_NS);
    reg_expect(REG_ID, 16'hAD51);
    program_after_reset();
    check_next_frame(2, $sformatf("resets: rst_n at FIFO offset %0.1f ns", 5.3 * point));
  end

  // Minimum rst_n with clk_vin at 20 MHz and pixels on it, then a frame at 13 ns
  vin_clock_start(50.0);
  video_htotal = 400;
  next_line_start(start);
  reset_pulse_at(start + 2000.0, RESET_MIN_NS);
  program_after_reset();
  next_line_start(start);
  vin_clock_start(13.0);
  video_htotal = 1000;
  check_next_frame(3, "resets: minimum rst_n with clk_vin at 20 MHz");
  stop_video();
  spi_gap_ns = 50.0;
endtask

// ============================================================================
// test=dr07: soft resets over the cycles of a FIFO crossing, FIFO overflow
// ============================================================================

task automatic test_dr07();
  realtime start;
  int      points;

  watchdog_us = 6000.0;
  spi_gap_ns = 25.0;
  points = plusarg_int("reset_points", 8);
  setup_case("virus", 13.0, 1000);
  chip_reset(300.0);
  program_after_reset();
  program_coefficients();
  check_next_frame(3, "dr07: first frame");

  // The last clk_spi edge of the setting write moves by 5.3 ns each time
  for (int point = 0; point < points; point++) begin
    next_line_start(start);
    soft_reset_pulse(start + 300.0 + 5.3 * point, CTRL_SOFT_RST_VIN, "SOFT_RST_VIN");
    check_next_frame(2, $sformatf("dr07: SOFT_RST_VIN at offset %0.1f ns", 5.3 * point));
  end
  for (int point = 0; point < points; point++) begin
    next_line_start(start);
    soft_reset_pulse(start + 300.0 + 5.3 * point, CTRL_SOFT_RST_DP, "SOFT_RST_DP");
    check_next_frame(2, $sformatf("dr07: SOFT_RST_DP at offset %0.1f ns", 5.3 * point));
  end
  for (int point = 0; point < points; point += 2) begin
    next_line_start(start);
    soft_reset_pulse(start + 300.0 + 5.3 * point, CTRL_SOFT_RST_VIN | CTRL_SOFT_RST_DP, "both");
    check_next_frame(2, $sformatf("dr07: both soft resets at offset %0.1f ns", 5.3 * point));
  end

  // clk_vin at 8 ns, faster than clk_core, fills the FIFO within a line
  next_line_start(start);
  vin_period_ns = 8.0;
  next_line_start(start);
  next_line_start(start);
  expect_status(STATUS_FIFO_OVF, STATUS_FIFO_OVF, "dr07: input lines with clk_vin at 8 ns");

  // After SOFT_RST_VIN the FIFO takes no entry until the next frame start
  soft_reset_pulse($realtime, CTRL_SOFT_RST_VIN, "SOFT_RST_VIN");
  clear_status();
  next_line_start(start);
  next_line_start(start);
  next_line_start(start);
  expect_status(16'h0000, STATUS_FIFO_OVF, "dr07: input lines after SOFT_RST_VIN, before a frame start");
  stop_video();
  start_frame(4);
  video_wait_line(2);
  expect_status(STATUS_FIFO_OVF, STATUS_FIFO_OVF, "dr07: input frame after SOFT_RST_VIN with clk_vin at 8 ns");
  stop_video();
  vin_period_ns = 13.0;
  spi_gap_ns = 50.0;
endtask
