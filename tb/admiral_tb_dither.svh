// ============================================================================
// admiral_tb_dither.svh  --  6-bit output checker and its run
// ============================================================================

localparam int DITHER_NONE       = 0;
localparam int DITHER_PICTURE    = 1;
localparam int DITHER_BACKGROUND = 2;

// Line period of the input frames, in clk_vin cycles at 100 MHz
localparam int DITHER_HTOTAL = 4400;

// ============================================================================
// State
// ============================================================================

// Model output for F = 0 to 3, the case lines and the background's 2 x 2 block
logic [23:0] dither_picture    [$];
logic [23:0] dither_background [$];

// Output frames since the data-path reset, counted on vout_vs as F counts them
logic        dither_watch       = 1'b0;
int          dither_frame       = 0;
logic        dither_copy        = 1'b0;
int          dither_source      = DITHER_NONE;
int          dither_source_next = DITHER_NONE;
logic        dither_after_line  = 1'b0;
int          dither_x           = 0;
int          dither_y           = 0;
logic        dither_de_last     = 1'b0;
logic        dither_vs_last     = 1'b0;
event        dither_line_event;

// What was judged
int          dither_pixels           = 0;
int          dither_whole_frames [0:3];
int          dither_plain_frames     = 0;
int          dither_background_lines = 0;
int          dither_line_bad         = 0;
int          dither_prints           = 0;

logic        dither_video_on = 1'b0;

// ============================================================================
// Checker
// ============================================================================

// Called while the data path is in reset, when every output is 0
function automatic void dither_start(input int source);
  dither_frame = 0;
  dither_copy = 1'b0;
  dither_source = DITHER_NONE;
  dither_source_next = source;
  dither_de_last = 1'b0;
  dither_vs_last = 1'b0;
  dither_pixels = 0;
  dither_plain_frames = 0;
  dither_background_lines = 0;
  for (int count = 0; count < 4; count++)
    dither_whole_frames[count] = 0;
  dither_watch = 1'b1;
endfunction

function automatic void dither_frame_start();
  if (dither_frame > 0)
    note($sformatf("6-bit output: frame %0d (F = %0d, copy %0d) ended after %0d active lines", dither_frame,
                   dither_frame % 4, dither_copy, dither_y));
  dither_frame = dither_frame + 1;
  dither_copy = mirror[REG_CTRL][5];
  dither_source = dither_source_next;
  dither_after_line = dither_de_last;
  dither_y = 0;
endfunction

function automatic void dither_pixel(input logic [23:0] rgb);
  logic [23:0] expected;
  bit          known;
  int          count;
  count = dither_frame % 4;
  known = 1'b0;
  expected = 24'd0;

  if (dither_copy && (rgb & 24'h030303) != 24'd0)
    report_error($sformatf("6-bit output: frame %0d line %0d pixel %0d is %06h, bits 1 and 0 are not 0",
                           dither_frame, dither_y, dither_x, rgb));

  if (dither_source == DITHER_PICTURE && dither_y < case_lines_out) begin
    known = 1'b1;
    if (dither_copy)
      expected = dither_picture[(count * case_lines_out + dither_y) * OUT_W + dither_x];
    else
      expected = case_expect[dither_y * OUT_W + dither_x];
  end else if (dither_source == DITHER_BACKGROUND) begin
    known = 1'b1;
    if (dither_copy)
      expected = dither_background[count * 4 + (dither_y % 2) * 2 + dither_x % 2];
    else
      expected = {mirror[REG_BG_RG], mirror[REG_BG_B][7:0]};
  end

  if (known) begin
    dither_pixels = dither_pixels + 1;
    if (rgb != expected) begin
      dither_line_bad = dither_line_bad + 1;
      if (dither_prints < 12) begin
        dither_prints = dither_prints + 1;
        note($sformatf("frame %0d (F = %0d, copy %0d) line %0d pixel %0d is %06h, expected %06h",
                       dither_frame, count, dither_copy, dither_y, dither_x, rgb, expected));
      end
    end
  end
endfunction

function automatic void dither_line_end();
  int count;
  count = dither_frame % 4;
  if (dither_line_bad > 0)
    report_error($sformatf("6-bit output: frame %0d (F = %0d, copy %0d) line %0d has %0d wrong pixels",
                           dither_frame, count, dither_copy, dither_y, dither_line_bad));
  if (dither_source == DITHER_PICTURE && dither_y == case_lines_out - 1 && dither_x == OUT_W) begin
    if (dither_copy)
      dither_whole_frames[count] = dither_whole_frames[count] + 1;
    else
      dither_plain_frames = dither_plain_frames + 1;
  end
  if (dither_source == DITHER_BACKGROUND && dither_copy && dither_x == OUT_W)
    dither_background_lines = dither_background_lines + 1;
  dither_y = dither_y + 1;
endfunction

// 6-bit value of a pixel at column x of line y in the frame in progress, for
// runs whose expected lines are 8-bit
function automatic logic [23:0] dither_expected(input logic [23:0] rgb, input int x, input int y);
  logic [23:0] result;
  int          threshold;
  int          sum;
  threshold = (2 * ((x % 2) ^ (y % 2)) + y % 2 + dither_frame) % 4;
  for (int colour = 0; colour < 3; colour++) begin
    sum = int'(rgb[8 * colour +: 8]) + threshold;
    result[8 * colour +: 8] = sum > 255 ? 8'hFC : 8'(sum & 'hFC);
  end
  return result;
endfunction

// A frame start can come in the cycle after a line's last pixel, so that
// line is closed first
always @(negedge clk_core) begin
  if (dither_watch) begin
    if (!vout_de && dither_de_last)
      dither_line_end();
    if (vout_vs && !dither_vs_last)
      dither_frame_start();
    if (vout_de && !dither_de_last) begin
      dither_x = 0;
      dither_line_bad = 0;
      ->dither_line_event;
    end
    if (vout_de) begin
      dither_pixel({vout_r, vout_g, vout_b});
      dither_x = dither_x + 1;
    end
    dither_de_last = vout_de;
    dither_vs_last = vout_vs;
  end
end

// ============================================================================
// Steps
// ============================================================================

// Returns at the first pixel of line `line` in output frame `frame`
task automatic dither_wait_line(input int frame, input int line);
  do
    @(dither_line_event);
  while (dither_frame < frame || (dither_frame == frame && dither_y < line));
  check(dither_frame == frame && dither_y == line,
        $sformatf("6-bit output: waited for frame %0d line %0d, came to frame %0d line %0d",
                  frame, line, dither_frame, dither_y));
endtask

// Short input frames back to back. Each frame start ends the output frame in
// progress, so every input frame gives one output frame of a few lines.
task automatic dither_video();
  while (dither_video_on)
    video_frame(case_lines_in + 1);
endtask

// ============================================================================
// test=dither: 6-bit output with ordered dither
// ============================================================================

task automatic test_dither();
  logic [15:0] status;

  watchdog_us = 5000.0;
  setup_case("dither", 10.0, DITHER_HTOTAL);
  expect_none();
  read_pixels("dither.hex", dither_picture);
  read_pixels("background.hex", dither_background);
  check(dither_picture.size() == 4 * case_lines_out * OUT_W,
        $sformatf("dither: dither.hex holds %0d pixels, expected %0d", dither_picture.size(),
                  4 * case_lines_out * OUT_W));
  check(dither_background.size() == 16,
        $sformatf("dither: background.hex holds %0d pixels, expected 16", dither_background.size()));
  check(case_ctrl == CTRL_OUT_6BIT, "dither: the case does not set CTRL.OUT_6BIT alone");
  chip_reset(300.0);

  // OUT_6BIT reads back, and bits 15 to 6 are not stored
  program_registers(case_ctrl);
  reg_expect(REG_CTRL, CTRL_OUT_6BIT);
  write_ctrl(16'hFFC0 | CTRL_OUT_6BIT);
  reg_expect(REG_CTRL, CTRL_OUT_6BIT);
  program_coefficients();

  // The data-path reset clears F and the copy, and the frame start that ends
  // it loads the copy, so the free-run frame after it is 6-bit with F = 1.
  monitor_stop();
  write_ctrl(CTRL_OUT_6BIT | CTRL_SOFT_RST_DP);
  dither_start(DITHER_BACKGROUND);
  write_ctrl(CTRL_OUT_6BIT);
  timing_known = 1'b0;
  monitor_start(WATCH_LOCKED);
  reg_expect(REG_CTRL, CTRL_OUT_6BIT);
  dither_wait_line(1, 3);

  // Locked frames 2 to 5 take F = 2, 3, 0 and 1
  dither_source_next = DITHER_PICTURE;
  write_ctrl(CTRL_OUT_6BIT | CTRL_SCALER_EN);
  dither_video_on = 1'b1;
  fork
    dither_video();
  join_none

  // Cleared within frame 6, which stays 6-bit, and frame 7 is 8-bit
  dither_wait_line(6, 1);
  write_ctrl(CTRL_SCALER_EN);
  reg_expect(REG_CTRL, CTRL_SCALER_EN);

  // Set within frame 7, which stays 8-bit, and frames 8 and 9 are 6-bit
  dither_wait_line(7, 1);
  write_ctrl(CTRL_SCALER_EN | CTRL_OUT_6BIT);
  reg_expect(REG_CTRL, CTRL_SCALER_EN | CTRL_OUT_6BIT);

  // SCALER_EN cleared within line 2 of frame 9. Free-run frame 10 starts
  // right after that line, so its frame start meets the line's last pixel.
  dither_wait_line(9, 2);
  dither_source_next = DITHER_BACKGROUND;
  write_ctrl(CTRL_OUT_6BIT);
  dither_video_on = 1'b0;
  stop_video();
  dither_wait_line(10, 3);
  check(dither_after_line, "dither: the free-run frame did not start right after the active line in progress");

  read_status(status);
  check(!status[0], "dither: STATUS.MISSED set");
  check(!status[2], "dither: STATUS.FIFO_OVF set");
  check(!status[5], "dither: STATUS.LOCKED set in free run");
  reg_expect(REG_CTRL, CTRL_OUT_6BIT);
  dither_watch = 1'b0;

  // Every F judged on a whole case region with the copy set
  for (int count = 0; count < 4; count++)
    check(dither_whole_frames[count] > 0, $sformatf("dither: no whole frame judged at F = %0d", count));
  check(dither_plain_frames > 0, "dither: no whole 8-bit frame judged");
  check(dither_background_lines >= 6,
        $sformatf("dither: %0d background lines judged, expected 6", dither_background_lines));
  note($sformatf("dither: %0d pixels judged; whole 6-bit frames at F = 0 to 3: %0d %0d %0d %0d; 8-bit frames %0d; background lines %0d",
                 dither_pixels, dither_whole_frames[0], dither_whole_frames[1], dither_whole_frames[2],
                 dither_whole_frames[3], dither_plain_frames, dither_background_lines));
endtask
