// ============================================================================
// admiral_tb_short_line.svh  --  short input lines and the next line's reads
// ============================================================================

// ============================================================================
// test=short_line: lines of 1 to 8 pixels, read back by the next line
// ============================================================================

// A line shorter than IN_WIDTH leaves the rest of its slot unchanged, and its
// last pixel is classified and written only when the next line starts. The
// next line still takes that pixel and its tag as its line above
// (Specification, section 8.2), however soon it reaches the column.
//
// Frame A sets every tag to 0 (CLS_THRESH 0xFFFF). The frame under test has
// evidence everywhere (CLS_THRESH 0), or evidence only against a line above
// of another luma (CLS_THRESH 0x40F0, where frame A's flat colour matches the
// even lines). Its lines 3, 7, 11 and so on are short, and alternate between
// two slots with rising lengths, so that the old word at each short line's
// last column is always frame A's. Class 1 has an identity kernel and class 0
// a zero kernel, so every output pixel shows its class.
//
// With tight gaps each short line and its gap take the fewest clk_vin cycles
// that section 7.1 allows (SHORT_MIN_CYCLES core cycles, with DE low for at
// least one cycle), so that the next line reads the short line's earlier
// pixels within a few cycles of their scoring. The line before each short
// line takes the cycles saved, which keeps the mean line period.

localparam int          SHORT_WIDTH       = 800;
localparam int          SHORT_H_TAPS      = 3;
localparam logic [15:0] SHORT_H_STEP      = 16'h2000;
localparam logic [15:0] SHORT_V_STEP      = 16'h4000;
localparam logic [15:0] SHORT_THRESH_NONE = 16'hFFFF;
localparam logic [15:0] SHORT_THRESH_ALL  = 16'h0000;
localparam logic [15:0] SHORT_THRESH_STEP = 16'h40F0;
localparam logic [15:0] SHORT_REGION      = 16'h08A4;
localparam logic [23:0] SHORT_COLOUR_A    = 24'h404040;
localparam int          SHORT_FIRST_ROW   = 3;
localparam int          SHORT_ROW_STEP    = 4;
localparam int          SHORT_MIN_CYCLES  = 8;

// Pixels and clk_vin cycles of each line of the frame on the pins
int          short_length [$];
int          short_total [$];

// Bench copy of the line memory: {text, conf, RGB} of each ring slot, and
// each line of the frame under test as the output reads it
logic [27:0] short_memory [0:7][0:SHORT_WIDTH-1];
logic [27:0] short_view [$];

// ============================================================================
// Picture
// ============================================================================

// Even lines have a luma of 64 to 73, odd lines 180, frame A 64
function automatic logic [23:0] short_row_colour(input int line);
  if (line % 2 == 0)
    return {8'(32 + 3 * line), 8'h40, 8'(96 - 2 * line)};
  return {8'(160 + line), 8'hC0, 8'(176 - line)};
endfunction

function automatic logic [23:0] short_pixel(input bit flat, input int line);
  return flat ? SHORT_COLOUR_A : short_row_colour(line);
endfunction

function automatic int short_luma(input logic [23:0] rgb);
  return (int'(rgb[23:16]) + 2 * int'(rgb[15:8]) + int'(rgb[7:0]) + 2) >> 2;
endfunction

function automatic int short_distance(input int a, input int b);
  return a > b ? a - b : b - a;
endfunction

// Full lines, with one short line every SHORT_ROW_STEP lines from
// SHORT_FIRST_ROW on, of the given lengths
function automatic void short_layout(input int lines, input int lengths [$]);
  int row;
  short_length = {};
  short_total = {};
  for (int n = 0; n < lines; n++) begin
    short_length.push_back(SHORT_WIDTH);
    short_total.push_back(video_htotal);
  end
  foreach (lengths[i]) begin
    row = SHORT_FIRST_ROW + SHORT_ROW_STEP * i;
    if (row < lines)
      short_length[row] = lengths[i];
  end
endfunction

// Shortest line and gap after each short line
function automatic void short_tighten();
  int least;
  int total;
  least = int'($ceil(real'(SHORT_MIN_CYCLES) * core_period_ns / vin_period_ns));
  for (int n = 1; n < short_length.size(); n++) begin
    if (short_length[n] < SHORT_WIDTH) begin
      total = short_length[n] + 1;
      if (total < least)
        total = least;
      short_total[n - 1] = short_total[n - 1] + short_total[n] - total;
      short_total[n] = total;
    end
  end
endfunction

// ============================================================================
// Bench model of the writer and classifier
// ============================================================================

// The pictures are flat along each line and no luma step reaches 255, so
// every frame here either has CLS_EQ 0 or never reaches CLS_GRAD. The model
// therefore needs only the gradient against the line above.
function automatic void short_model_frame(input int lines, input bit flat, input logic [15:0] thresh);
  logic [27:0] above;
  logic [27:0] words [$];
  logic [23:0] pixel;
  int          gradient;
  bit          evidence;
  int          confidence;
  bit          text;

  short_view = {};
  for (int n = 0; n < lines; n++) begin
    pixel = short_pixel(flat, n);
    words = {};
    for (int x = 0; x < short_length[n]; x++) begin
      if (n > 0)
        above = short_memory[(n - 1) % 8][x];
      else
        above = {4'd0, pixel};
      gradient = short_distance(short_luma(pixel), short_luma(above[23:0]));
      evidence = (gradient >= int'(thresh[15:8])) && (thresh[3:0] == 4'd0);
      confidence = clamp(int'(above[26:24]) + (evidence ? 1 : -1), 0, 7);
      text = above[27] ? (confidence >= 3) : (confidence >= 5);
      words.push_back({text, 3'(confidence), pixel});
    end
    foreach (words[x])
      short_memory[n % 8][x] = words[x];
    for (int x = 0; x < SHORT_WIDTH; x++)
      short_view.push_back(short_memory[n % 8][x]);
  end
endfunction

// Class decision of section 8.4 and the identity or zero kernel
function automatic void short_expect(input int lines_out, input int height);
  longint position;
  int     m;
  int     c;
  int     votes;
  int     total;
  int     count;
  bit     cls;
  bit     left;
  bit     region;
  expect_pixels = {};
  expect_lines = lines_out;
  for (int k = 0; k < lines_out; k++) begin
    position = longint'(k) * longint'(SHORT_V_STEP);
    m = int'(position >>> 14);
    left = 1'b0;
    region = 1'b0;
    count = 0;
    for (int j = 0; j < OUT_W; j++) begin
      position = longint'(j) * longint'(SHORT_H_STEP);
      c = clamp(int'(position >>> 14), 0, SHORT_WIDTH - 1);
      votes = 0;
      for (int t = -1; t <= 2; t++)
        votes = votes + int'(short_view[clamp(m + t, 0, height - 1) * SHORT_WIDTH + c][27]);
      cls = votes + int'(left) + int'(region) >= int'(SHORT_REGION[2:0]);
      left = cls;
      if (j % 32 == 31) begin
        total = count + int'(cls);
        if (total >= int'(SHORT_REGION[7:3]))
          region = 1'b1;
        else if (total <= int'(SHORT_REGION[12:8]))
          region = 1'b0;
        count = 0;
      end else
        count = count + int'(cls);
      expect_pixels.push_back(cls ? short_view[clamp(m, 0, height - 1) * SHORT_WIDTH + c][23:0] : 24'd0);
    end
  end
endfunction

// ============================================================================
// Frames on the pins
// ============================================================================

task automatic short_registers(input int lines, input logic [15:0] thresh);
  reg_write_burst(REG_IN_WIDTH, '{16'(SHORT_WIDTH), 16'(lines), SHORT_H_STEP, 16'h0000, SHORT_V_STEP, 16'h0000,
                                 thresh, SHORT_REGION});
endtask

// Line n carries short_length[n] pixels
task automatic short_frame_out(input int lines, input bit flat, input bit armed);
  video_busy = 1'b1;
  video_line = -1;
  frame_forget();
  video_line_start = {};
  @(negedge clk_vin);
  vin_de = 1'b0;
  vin_vs = 1'b1;
  repeat (video_vsync)
    @(negedge clk_vin);
  vin_vs = 1'b0;
  repeat (video_vporch)
    @(negedge clk_vin);
  for (int line = 0; line < lines; line++) begin
    if (line == 0 && armed)
      arm_frame(video_sof_expected());
    video_width = short_length[line];
    video_htotal = short_total[line];
    video_colour = short_pixel(flat, line);
    video_line_out(line);
  end
  @(negedge clk_vin);
  video_idle();
  video_active = 1'b0;
  video_busy = 1'b0;
endtask

// Frame A, 8 full flat lines at 100 MHz, which fills every slot of the ring
task automatic short_frame_a();
  int full [$];
  vin_clock_start(10.0);
  video_htotal = 1000;
  short_registers(8, SHORT_THRESH_NONE);
  short_layout(8, full);
  short_frame_out(8, 1'b1, 1'b0);
  short_model_frame(8, 1'b1, SHORT_THRESH_NONE);
endtask

// A one-line frame ends frame A's output frame, and the frame under test
// follows its sync lines, as in start_frame_after_sync
task automatic short_frame_test(input int lines, input logic [15:0] thresh, input int lengths [$],
                                input real period_ns, input int htotal, input bit tight);
  int full [$];
  vin_clock_start(period_ns);
  video_htotal = htotal;
  short_registers(lines, thresh);
  short_layout(1, full);
  fork
    short_frame_out(1, 1'b0, 1'b0);
  join_none
  #(1.0);
  video_wait_line(0);
  if (!vout_vs)
    wait (vout_vs);
  wait (!vout_vs);
  wait (!video_busy);
  short_model_frame(1, 1'b0, thresh);

  short_layout(lines, lengths);
  if (tight)
    short_tighten();
  short_model_frame(lines, 1'b0, thresh);
  short_expect(lines - 2, lines);
  fork
    short_frame_out(lines, 1'b0, 1'b1);
  join_none
  #(1.0);
endtask

// Output line k reads input lines k - 1 to k + 2. The line that takes a
// short line as its line k + 2 reads it while it is the line being written
// and incomplete, so it may turn black (section 9). A wrong tag below a
// short line's last pixel lowers the votes of the three output lines that
// follow that black line, so those lines are reported with the short line.
// With tight gaps the line after a short line is measured over the short line
// alone, so the output line that takes it as its line k + 2 may also miss its
// window and turn black. A wrong tag below one of the short line's earlier
// pixels first shows in the output lines from one above the short line to two
// below it, and the three of these that are judged strictly are reported with
// the short line.
function automatic string short_name(input int length);
  if (length == 1)
    return "1 pixel";
  return $sformatf("%0d pixels", length);
endfunction

function automatic int short_lines_for(input int lengths [$]);
  return SHORT_FIRST_ROW + SHORT_ROW_STEP * (lengths.size() - 1) + 8;
endfunction

task automatic short_judge(input int lines, input int lengths [$], input string what, input bit tight);
  int    row;
  int    named;
  int    wrong;
  bit    black_allowed;
  string name;
  named = tight ? 0 : 3;
  wait_lines(lines - 2, 1500.0);
  for (int k = 0; k < lines - 2; k++) begin
    black_allowed = 1'b0;
    name = what;
    foreach (lengths[i]) begin
      row = SHORT_FIRST_ROW + SHORT_ROW_STEP * i;
      if (k >= row + named && k <= row + named + 2)
        name = $sformatf("%s, input line %0d of %s", what, row, short_name(lengths[i]));
      if (k == row - 2 || (tight && k == row - 1))
        black_allowed = 1'b1;
    end
    void'(judge_lines(k, k, black_allowed, name));
  end
  foreach (lengths[i]) begin
    row = SHORT_FIRST_ROW + SHORT_ROW_STEP * i;
    wrong = 0;
    for (int k = row + named; k <= row + named + 2; k++)
      if (line_bad[k] > 0)
        wrong = wrong + 1;
    note($sformatf("%s: input line %0d of %s, %0d of output lines %0d to %0d wrong", what, row,
                   short_name(lengths[i]), wrong, row + named, row + named + 2));
  end
  wait (!video_busy);
endtask

task automatic test_short_line();
  int          all_lengths [$];
  int          step_lengths [$];
  int          tight_step_lengths [$];
  logic [15:0] status;

  watchdog_us = $realtime / 1000.0 + 4000.0;
  all_lengths = '{1, 2, 3, 4, 5, 6, 7, 8};
  step_lengths = '{1, 4, 7};
  tight_step_lengths = '{2, 3};
  video_source = SOURCE_FLAT;
  video_odd_longer = 0;
  video_stop = 1'b0;
  expect_flat = 1'b0;
  vin_clock_start(10.0);
  chip_reset(300.0);
  short_registers(8, SHORT_THRESH_NONE);
  write_ctrl(CTRL_SCALER_EN);

  // Identity words for class 1, zero words for class 0, at the phases used
  coef_write(1'b0, 6'h00, 64'd0);
  coef_write(1'b0, 6'h20, single_tap_word(1));
  coef_write(1'b1, 6'h00, 64'd0);
  coef_write(1'b1, 6'h10, 64'd0);
  coef_write(1'b1, 6'h20, single_tap_word((SHORT_H_TAPS - 1) >> 1));
  coef_write(1'b1, 6'h30, single_tap_word((SHORT_H_TAPS - 1) >> 1));
  wait_coef_idle();
  expect_status(16'h0000, STATUS_COEF_DROP, "short_line: coefficients");

  // Evidence everywhere, 100 MHz and 40 MHz
  short_frame_a();
  short_frame_test(short_lines_for(all_lengths), SHORT_THRESH_ALL, all_lengths, 10.0, 1700, 1'b0);
  short_judge(short_lines_for(all_lengths), all_lengths, "short_line at 100 MHz", 1'b0);
  short_frame_a();
  short_frame_test(short_lines_for(all_lengths), SHORT_THRESH_ALL, all_lengths, 25.0, 840, 1'b0);
  short_judge(short_lines_for(all_lengths), all_lengths, "short_line at 40 MHz", 1'b0);

  // Evidence from the luma step to the line above, 100 MHz
  short_frame_a();
  short_frame_test(short_lines_for(step_lengths), SHORT_THRESH_STEP, step_lengths, 10.0, 1700, 1'b0);
  short_judge(short_lines_for(step_lengths), step_lengths, "short_line, luma step at 100 MHz", 1'b0);

  // Evidence everywhere, tight gaps at 50 MHz
  short_frame_a();
  short_frame_test(short_lines_for(all_lengths), SHORT_THRESH_ALL, all_lengths, 20.0, 850, 1'b1);
  short_judge(short_lines_for(all_lengths), all_lengths, "short_line, tight gaps at 50 MHz", 1'b1);

  // Evidence from the luma step, tight gaps at 50 MHz: the pixels above
  short_frame_a();
  short_frame_test(short_lines_for(tight_step_lengths), SHORT_THRESH_STEP, tight_step_lengths, 20.0, 850, 1'b1);
  short_judge(short_lines_for(tight_step_lengths), tight_step_lengths, "short_line, luma step, tight gaps at 50 MHz", 1'b1);

  read_status(status);
  check(!status[2], "short_line: STATUS.FIFO_OVF set");
  expect_none();
endtask
