// ============================================================================
// admiral_tb_frame_edges.svh  --  shadow copies at input and output frame starts
// ============================================================================

// ============================================================================
// Sync trace
// ============================================================================

// The panel bus of every core cycle, sampled as the monitor does
logic sync_hs_trace [$];
logic sync_vs_trace [$];
logic sync_de_trace [$];

task automatic sync_record(input int cycles);
  sync_hs_trace = {};
  sync_vs_trace = {};
  sync_de_trace = {};
  repeat (cycles) begin
    @(negedge clk_core);
    sync_hs_trace.push_back(vout_hs);
    sync_vs_trace.push_back(vout_vs);
    sync_de_trace.push_back(vout_de);
  end
endtask

function automatic int first_rise(ref logic trace [$]);
  for (int i = 1; i < trace.size(); i++)
    if (trace[i] && !trace[i - 1])
      return i;
  return -1;
endfunction

function automatic int high_cycles(ref logic trace [$], input int from, input int upto);
  int count;
  count = 0;
  for (int i = from; i < upto && i < trace.size(); i++)
    count = count + (trace[i] ? 1 : 0);
  return count;
endfunction

// Each vout_hs pulse that starts at or after from and ends inside the trace
// must be width cycles long
function automatic void check_hs_pulses(input int from, input int width, input string what);
  int run;
  int pulses;
  run = 0;
  pulses = 0;
  for (int i = from; i < sync_hs_trace.size(); i++) begin
    if (sync_hs_trace[i]) begin
      run = run + 1;
    end else if (run > 0) begin
      pulses = pulses + 1;
      if (run != width)
        report_error($sformatf("%s: vout_hs pulse %0d of %0d cycles, OUT_HSYNC is %0d", what, pulses, run, width));
      run = 0;
    end
  end
  check(pulses >= 2, $sformatf("%s: only %0d vout_hs pulses seen", what, pulses));
endfunction

task automatic wait_vsync_low();
  do
    @(negedge clk_core);
  while (vout_vs);
endtask

// ============================================================================
// test=out_frame_start: panel timing from the first cycle of a frame
// ============================================================================

// Registers marked output frame start are copied at the start of the vertical
// sync, so the frame's first cycle already shows the new OUT_HSYNC and
// OUT_VSYNC. Three frame starts: locking from free run, a locked frame ended by
// an input frame start, and free run entered by clearing SCALER_EN.
localparam int EDGE_HTOTAL = 1680;

task automatic test_out_frame_start();
  int rise;
  int vs_high;

  watchdog_us = $realtime / 1000.0 + 2000.0;
  chip_reset(300.0);
  monitor_stop();
  expect_none();
  video_source = SOURCE_FLAT;
  video_width = 1024;
  video_htotal = 1344;
  vin_clock_start(10.0);

  // The reset timing runs the first free-run frame; OUT_HSYNC goes to 0
  reg_write_burst(REG_OUT_HSYNC, '{16'd0, 16'd73, 16'(EDGE_HTOTAL), 16'd1, 16'd3, 16'd3, 16'd906});
  wait_vsync_low();

  // Lock: the sync line starts without a vout_hs pulse
  write_ctrl(CTRL_SCALER_EN);
  start_frame(4);
  sync_record(4 * EDGE_HTOTAL);
  rise = first_rise(sync_vs_trace);
  check(rise > 0, "out_frame_start: no vertical sync after the lock");
  if (rise > 0) begin
    check(!sync_hs_trace[rise], "out_frame_start: vout_hs high in the first cycle of the locked frame, OUT_HSYNC is 0");
    check(high_cycles(sync_hs_trace, rise, sync_hs_trace.size()) == 0,
          "out_frame_start: vout_hs pulse in the locked frame, OUT_HSYNC is 0");
    vs_high = high_cycles(sync_vs_trace, rise, sync_vs_trace.size());
    check(vs_high == EDGE_HTOTAL, $sformatf("out_frame_start: vout_vs high for %0d cycles after the lock, expected %0d",
                                            vs_high, EDGE_HTOTAL));
  end
  wait (!video_busy);

  // Locked frame ended by the next input frame: OUT_HSYNC 0 to 41, the
  // first pulse starts with the sync line and has its full width
  reg_write(REG_OUT_HSYNC, 16'd41);
  start_frame(4);
  sync_record(8 * EDGE_HTOTAL);
  rise = first_rise(sync_vs_trace);
  check(rise > 0, "out_frame_start: no vertical sync after the second input frame start");
  if (rise > 0) begin
    check(high_cycles(sync_hs_trace, 0, rise) == 0, "out_frame_start: vout_hs pulse ahead of the frame, OUT_HSYNC was 0");
    check(sync_hs_trace[rise], "out_frame_start: vout_hs low in the first cycle of the frame, OUT_HSYNC is 41");
    check_hs_pulses(rise, 41, "out_frame_start, locked frame");
  end
  wait (!video_busy);
  wait_vsync_low();

  // Free run entered outside the sync lines: OUT_VSYNC 1 to 0, so the new
  // frame has no vertical sync at all
  reg_write(REG_OUT_VSYNC, 16'd0);
  fork
    write_ctrl(16'h0000);
    sync_record(4 * EDGE_HTOTAL);
  join
  vs_high = high_cycles(sync_vs_trace, 0, sync_vs_trace.size());
  check(vs_high == 0, $sformatf("out_frame_start: vout_vs high for %0d cycles in free run, OUT_VSYNC is 0", vs_high));
  expect_status(16'h0000, STATUS_LOCKED, "out_frame_start: free run after SCALER_EN cleared");
endtask

// ============================================================================
// test=in_frame_start: the old output frame keeps its own shadow copies
// ============================================================================

// Locked output of a 1024-wide input (ring of eight lines) at 65 MHz, 1:1
// vertically. The input frame is cut after +lines lines, so the output line
// that needs the missing line waits in its blanking. The next input frame
// is 1920 wide (ring of four), written during the first, and starts 25 us
// after it, when the waiting line's window has closed for a ring of four but
// not for its own ring of eight. Its start ends the waiting output frame: the
// line is not output and MISSED stays clear. A next frame of 8 lines would
// clamp the waiting line's input lines to ones that are there.
localparam real CUT_GAP_NS = 25000.0;

task automatic in_frame_cut(input logic [15:0] width, input logic [15:0] height, input logic [15:0] h_step,
                            input int lines, input string what);
  int rise;
  int de_rises;

  write_ctrl(CTRL_SCALER_EN);
  reg_write_burst(REG_IN_WIDTH, '{16'd1024, 16'd768, 16'd10486, 16'd0, 16'h4000, 16'd0});
  video_width = 1024;
  video_htotal = 1344;
  vin_clock_start(15.385);
  start_frame_after_sync(lines);

  // The next frame's registers while this one runs
  video_wait_line(4);
  clear_status();
  reg_write_burst(REG_IN_WIDTH, '{width, height, h_step});
  wait (!video_busy);
  expect_status(STATUS_LOCKED, STATUS_LOCKED | STATUS_MISSED | STATUS_FRAME_ABORT,
                $sformatf("%s: at the end of the cut frame", what));

  #(CUT_GAP_NS);
  video_width = int'(width);
  video_htotal = int'(width) + 320;
  start_frame(2);
  sync_record(5 * EDGE_HTOTAL);
  rise = first_rise(sync_vs_trace);
  check(rise > 0, $sformatf("%s: no vertical sync after the next input frame start", what));
  de_rises = 0;
  for (int i = 1; i < (rise > 0 ? rise : sync_de_trace.size()); i++)
    if (sync_de_trace[i] && !sync_de_trace[i - 1])
      de_rises = de_rises + 1;
  check(de_rises == 0, $sformatf("%s: %0d output lines between the input frame start and the vertical sync",
                                 what, de_rises));
  expect_status(STATUS_FRAME_ABORT | STATUS_LOCKED, STATUS_FRAME_ABORT | STATUS_LOCKED | STATUS_MISSED,
                $sformatf("%s: after the next input frame start", what));
  wait (!video_busy);
  write_ctrl(16'h0000);
endtask

task automatic test_in_frame_start();
  int lines;

  watchdog_us = $realtime / 1000.0 + 4000.0;
  lines = plusarg_int("lines", 12);
  chip_reset(300.0);
  monitor_stop();
  expect_none();
  video_source = SOURCE_FLAT;
  reg_write_burst(REG_OUT_HSYNC, '{16'd41, 16'd73, 16'(EDGE_HTOTAL), 16'd1, 16'd3, 16'd3, 16'd906});

  // Control: the same width on both frames
  in_frame_cut(16'd1024, 16'd768, 16'd10486, lines, "in_frame_start, same width");

  // The next frame 1920 wide, then 8 lines high
  in_frame_cut(16'd1920, 16'd768, 16'd19661, lines, "in_frame_start, 1920 next");
  in_frame_cut(16'd1024, 16'd8, 16'd10486, lines, "in_frame_start, 8 lines next");
endtask
