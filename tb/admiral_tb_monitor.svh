// ============================================================================
// admiral_tb_monitor.svh  --  output bus checker and throughput count
// ============================================================================

localparam int WATCH_LOCKED = 0;
localparam int WATCH_FREE   = 1;

// ============================================================================
// State
// ============================================================================

logic    monitor_on     = 1'b0;
int      monitor_mode   = WATCH_LOCKED;
logic    monitor_synced = 1'b0;
longint  monitor_cycle  = 0;

// Panel timing in effect, loaded from the mirror at each output frame start
logic    timing_known  = 1'b0;
int      timing_hsync  = 32;
int      timing_hblank = 64;
int      timing_htotal = 1760;
int      timing_vsync  = 3;
int      timing_vbp    = 20;
int      timing_vtotal = 926;

// Pixels around a background write are not judged, since it acts at once
realtime background_hold_from  = -1.0;
realtime background_hold_until = -1.0;

// Bus history
logic    de_last;
logic    hs_last;
logic    vs_last;
int      de_run;
int      blank_run;
int      hs_run;
int      vs_run;
logic    line_seen;
logic    vsync_seen;
logic    line_exempt;
longint  de_rise_cycle;
longint  vs_rise_cycle;
int      free_lines;
logic    free_frame_whole;

// Locked frame: line 0 is the first active line that starts after frame_after
logic    frame_armed      = 1'b0;
realtime frame_after      = 0;
int      frame_line       = -1;
int      frame_lines_done = 0;
int      frame_cuts       = 0;
logic    frame_after_vsync = 1'b0;
event    line_done_event;

// Results per locked line
int      line_bad        [0:899];
int      line_first_bad  [0:899];
logic    line_black_tail [0:899];
logic    line_black      [0:899];
realtime line_start      [0:899];
realtime line_end        [0:899];
logic    tail_zero;

// Expected pixels of a flat input, for every line
logic        expect_flat        = 1'b0;
logic [23:0] expect_flat_colour = 24'd0;
logic        expect_6bit        = 1'b0;

// Throughput: scaled pixels over active cycles of locked lines below figure_lines
logic    figure_on     = 1'b0;
int      figure_lines  = 0;
longint  figure_cycles = 0;
longint  figure_pixels = 0;

int      mismatch_prints = 0;

// ============================================================================
// Control from the tests
// ============================================================================

function automatic void timing_load();
  timing_hsync  = int'(mirror[REG_OUT_HSYNC]);
  timing_hblank = int'(mirror[REG_OUT_HBLANK]);
  timing_htotal = int'(mirror[REG_OUT_HTOTAL]);
  timing_vsync  = int'(mirror[REG_OUT_VSYNC]);
  timing_vbp    = int'(mirror[REG_OUT_VBP]);
  timing_vtotal = int'(mirror[REG_OUT_VTOTAL]);
  timing_known  = 1'b1;
endfunction

function automatic void monitor_start(input int mode);
  monitor_mode = mode;
  monitor_synced = 1'b0;
  monitor_on = 1'b1;
endfunction

function automatic void monitor_stop();
  monitor_on = 1'b0;
  frame_line = -1;
  frame_armed = 1'b0;
endfunction

function automatic void frame_forget();
  frame_armed = 1'b0;
  frame_line = -1;
  frame_lines_done = 0;
endfunction

function automatic void arm_frame(input realtime first_pixel);
  frame_armed = 1'b1;
  frame_after = first_pixel + 40.0 * core_period_ns;
  frame_line = -1;
  frame_lines_done = 0;
  mismatch_prints = 0;
  if (de_last)
    line_exempt = 1'b1;
endfunction

function automatic void figure_reset(input int lines);
  figure_cycles = 0;
  figure_pixels = 0;
  figure_lines = lines;
  figure_on = 1'b1;
endfunction

function automatic real figure_value();
  return figure_cycles > 0 ? real'(figure_pixels) / real'(figure_cycles) : 0.0;
endfunction

task automatic wait_lines(input int count, input real limit_us);
  realtime started;
  started = $realtime;
  while (frame_lines_done < count) begin
    @(line_done_event or posedge clk_core);
    if ($realtime - started > limit_us * 1000.0) begin
      report_error($sformatf("only %0d of %0d locked output lines within %0.0f us", frame_lines_done, count, limit_us));
      break;
    end
  end
endtask

// Lines first .. last of the locked frame match, or with allow_black end in black
function automatic int judge_lines(input int first, input int last, input bit allow_black, input string what);
  int    good;
  string suffix;
  good = 0;
  for (int k = first; k <= last && k < 900; k++) begin
    if (k >= frame_lines_done) begin
      report_error($sformatf("%s: output line %0d was not seen", what, k));
      continue;
    end
    if (line_bad[k] == 0)
      good = good + 1;
    else if (allow_black && line_black_tail[k])
      note($sformatf("%s: output line %0d black from column %0d", what, k, line_first_bad[k]));
    else begin
      suffix = "";
      if (line_black[k])
        suffix = ", a black line";
      else if (line_black_tail[k])
        suffix = ", black from there on";
      report_error($sformatf("%s: output line %0d has %0d wrong pixels, first at column %0d%s", what, k,
                             line_bad[k], line_first_bad[k], suffix));
    end
  end
  return good;
endfunction

// ============================================================================
// Per-cycle checks, sampled mid-cycle
// ============================================================================

function automatic bit expected_at(input int k, input int j, output logic [23:0] value);
  if (expect_flat) begin
    value = expect_flat_colour;
    return 1;
  end
  if (k < expect_lines) begin
    value = expect_pixels[k * OUT_W + j];
    if (expect_6bit)
      value = dither_expected(value, j, k);
    return 1;
  end
  value = 24'd0;
  return 0;
endfunction

function automatic void line_begin();
  longint offset;
  de_run = 0;
  line_exempt = frame_armed && ($realtime < frame_after);

  // Numbering of locked lines
  if (frame_armed && $realtime >= frame_after) begin
    frame_armed = 1'b0;
    frame_line = 0;
    frame_lines_done = 0;
    frame_after_vsync = vsync_seen;
  end else if (frame_line >= 0) begin
    frame_line = frame_line + 1;
    if (line_seen && timing_known && blank_run < timing_hblank)
      report_error($sformatf("output line %0d follows the last after %0d blank cycles, OUT_HBLANK is %0d",
                              frame_line, blank_run, timing_hblank));
  end
  if (frame_line >= 0) begin
    line_bad[frame_line] = 0;
    line_first_bad[frame_line] = -1;
    line_black_tail[frame_line] = 1'b0;
    line_black[frame_line] = 1'b1;
    line_start[frame_line] = $realtime;
    tail_zero = 1'b1;
  end

  // Free-run line grid
  if (monitor_mode == WATCH_FREE && frame_line < 0 && timing_known) begin
    if (vsync_seen && vs_rise_cycle >= 0) begin
      offset = longint'(timing_vsync + timing_vbp) * timing_htotal + (timing_htotal - OUT_W);
      if (monitor_cycle - vs_rise_cycle != offset)
        report_error($sformatf("free run: first active line %0d cycles after vsync, expected %0d",
                                monitor_cycle - vs_rise_cycle, offset));
    end else if (line_seen && monitor_cycle - de_rise_cycle != timing_htotal)
      report_error($sformatf("free run: active lines %0d cycles apart, OUT_HTOTAL is %0d",
                              monitor_cycle - de_rise_cycle, timing_htotal));
    free_lines = free_lines + 1;
  end
  de_rise_cycle = monitor_cycle;
  vsync_seen = 1'b0;
endfunction

function automatic void line_finish();
  if (de_run != OUT_W && !line_exempt)
    report_error($sformatf("active output line of %0d cycles", de_run));
  if (frame_line >= 0) begin
    line_end[frame_line] = $realtime;
    line_black_tail[frame_line] = (line_bad[frame_line] > 0) && tail_zero;
    frame_lines_done = frame_line + 1;
    if (frame_line == OUT_H - 1)
      frame_line = -1;
    ->line_done_event;
  end
  line_seen = 1'b1;
  blank_run = 0;
endfunction

function automatic void pixel_check(input logic [23:0] rgb);
  logic [23:0] expected;
  bit          known;
  bit          scaled;
  if (frame_line >= 0) begin
    known = expected_at(frame_line, de_run, expected);
    if (rgb != 24'd0)
      line_black[frame_line] = 1'b0;
    if (known && rgb != expected) begin
      if (line_bad[frame_line] == 0) begin
        line_first_bad[frame_line] = de_run;
        tail_zero = (rgb == 24'd0);
      end
      line_bad[frame_line] = line_bad[frame_line] + 1;
      if (mismatch_prints < 12 && !expect_flat) begin
        mismatch_prints = mismatch_prints + 1;
        note($sformatf("output line %0d pixel %0d is %06h, expected %06h", frame_line, de_run, rgb, expected));
      end
    end else if (line_bad[frame_line] > 0 && rgb != 24'd0) begin
      tail_zero = 1'b0;
    end
    if (figure_on && frame_line < figure_lines) begin
      scaled = known ? (rgb == expected) : (rgb != 24'd0);
      figure_cycles = figure_cycles + 1;
      if (scaled)
        figure_pixels = figure_pixels + 1;
    end
  end else if (monitor_mode == WATCH_FREE) begin
    if (!($realtime >= background_hold_from && $realtime <= background_hold_until)
        && rgb != {mirror[REG_BG_RG], mirror[REG_BG_B][7:0]})
      report_error($sformatf("free run pixel %0d is %06h, background is %06h", de_run, rgb,
                              {mirror[REG_BG_RG], mirror[REG_BG_B][7:0]}));
  end
endfunction

function automatic void vsync_begin();
  // A frame that still had lines to go is cut
  if (frame_line >= 0 && frame_line < OUT_H - 1) begin
    frame_cuts = frame_cuts + 1;
    note($sformatf("output frame ended by vsync after locked line %0d", frame_line));
    frame_line = -1;
  end

  // Whole free-run frame
  if (monitor_mode == WATCH_FREE && free_frame_whole && timing_known) begin
    if (free_lines != OUT_H)
      report_error($sformatf("free run frame of %0d active lines", free_lines));
    if (monitor_cycle - vs_rise_cycle != longint'(timing_vtotal) * timing_htotal)
      report_error($sformatf("free run frame of %0d cycles, expected %0d", monitor_cycle - vs_rise_cycle,
                              longint'(timing_vtotal) * timing_htotal));
  end
  free_frame_whole = (monitor_mode == WATCH_FREE);
  free_lines = 0;

  timing_load();
  vs_rise_cycle = monitor_cycle;
  vsync_seen = 1'b1;
endfunction

always @(negedge clk_core) begin
  logic [23:0] rgb;
  monitor_cycle = monitor_cycle + 1;
  rgb = {vout_r, vout_g, vout_b};

  if (!monitor_on || test_mode != MODE_FUNC) begin
    monitor_synced = 1'b0;
  end else if (!monitor_synced) begin
    // Start between lines and outside vsync
    if (!vout_de && !vout_vs && !vout_hs) begin
      monitor_synced = 1'b1;
      de_run = 0;
      blank_run = 0;
      hs_run = 0;
      vs_run = 0;
      line_seen = 1'b0;
      vsync_seen = 1'b0;
      line_exempt = 1'b0;
      vs_rise_cycle = -1;
      de_rise_cycle = -1;
      free_lines = 0;
      free_frame_whole = 1'b0;
      de_last = 1'b0;
      hs_last = 1'b0;
      vs_last = 1'b0;
    end
  end else begin
    // Active area
    if (vout_de && !de_last)
      line_begin();
    if (vout_de) begin
      pixel_check(rgb);
      de_run = de_run + 1;
      if (vout_hs)
        report_error("vout_hs high during an active line");
      if (vout_vs)
        report_error("vout_vs high during an active line");
    end else begin
      if (rgb != 24'd0)
        report_error($sformatf("colour %06h outside the active area", rgb));
    end
    if (!vout_de && de_last)
      line_finish();
    if (!vout_de)
      blank_run = blank_run + 1;

    // Horizontal sync opens every blanking
    if (!vout_de && de_last && !vout_hs && timing_known && timing_hsync > 0)
      report_error("vout_hs low in the first cycle after an active line");
    if (vout_hs)
      hs_run = hs_run + 1;
    if (!vout_hs && hs_last) begin
      if (timing_known && hs_run != timing_hsync)
        report_error($sformatf("vout_hs pulse of %0d cycles, OUT_HSYNC is %0d", hs_run, timing_hsync));
      hs_run = 0;
    end

    // Vertical sync
    if (vout_vs && !vs_last)
      vsync_begin();
    if (vout_vs)
      vs_run = vs_run + 1;
    if (!vout_vs && vs_last) begin
      if (timing_known && vs_run != timing_vsync * timing_htotal)
        report_error($sformatf("vout_vs pulse of %0d cycles, expected OUT_VSYNC x OUT_HTOTAL = %0d",
                                vs_run, timing_vsync * timing_htotal));
      vs_run = 0;
    end

    de_last = vout_de;
    hs_last = vout_hs;
    vs_last = vout_vs;
  end
end
