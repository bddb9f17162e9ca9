// ============================================================================
// admiral_tb_video.svh  --  input video source on clk_vin
// ============================================================================

localparam int SOURCE_CASE  = 0;
localparam int SOURCE_FLAT  = 1;
localparam int SOURCE_SPLIT = 2;

// Line timing in clk_vin cycles
int          video_width      = 320;
int          video_htotal     = 8250;
int          video_odd_longer = 0;
int          video_hsync      = 8;
int          video_vsync      = 4;
int          video_vporch     = 8;
int          video_source     = SOURCE_CASE;
logic [23:0] video_colour     = 24'h406080;
logic        video_blank_noise = 1'b1;
logic        video_stop       = 1'b0;

// Progress seen by the tests
int          video_line       = -1;
logic        video_active     = 1'b0;
logic        video_busy       = 1'b0;
realtime     video_line_start [$];
event        video_line_event;

logic [31:0] noise_state = 32'h1234_5678;

function automatic logic [23:0] blank_noise();
  noise_state = noise_state ^ (noise_state << 13);
  noise_state = noise_state ^ (noise_state >> 17);
  noise_state = noise_state ^ (noise_state << 5);
  return noise_state[23:0];
endfunction

function automatic logic [23:0] source_pixel(input int line, input int column);
  if (video_source == SOURCE_FLAT)
    return video_colour;
  if (video_source == SOURCE_SPLIT)
    return split_pixel(line, column);
  return input_pixel(line, column);
endfunction

// Pins change on the falling edge and are sampled on the next rising one
task automatic video_idle();
  vin_de = 1'b0;
  vin_hs = 1'b0;
  vin_vs = 1'b0;
  {vin_r, vin_g, vin_b} = 24'd0;
endtask

// Odd lines are video_odd_longer cycles longer
task automatic video_line_out(input int line);
  logic [23:0] pixel;
  int          total;
  total = video_htotal + (line % 2) * video_odd_longer;
  for (int x = 0; x < total; x++) begin
    @(negedge clk_vin);
    if (x < video_width) begin
      pixel = source_pixel(line, x);
      vin_de = 1'b1;
      if (x == 0) begin
        video_line = line;
        video_active = 1'b1;
        video_line_start.push_back($realtime + vin_period_ns / 2.0);
        ->video_line_event;
      end
    end else begin
      pixel = video_blank_noise ? blank_noise() : 24'd0;
      vin_de = 1'b0;
      video_active = 1'b0;
    end
    {vin_r, vin_g, vin_b} = pixel;
    vin_hs = (x >= video_width + 4) && (x < video_width + 4 + video_hsync);
  end
endtask

// Vertical sync, a short porch, then the lines, until video_stop
task automatic video_frame(input int lines);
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
  for (int line = 0; line < lines && !video_stop; line++) begin
    if (line == 0)
      arm_frame(video_sof_expected());
    video_line_out(line);
  end
  @(negedge clk_vin);
  video_idle();
  video_active = 1'b0;
  video_busy = 1'b0;
endtask

// Time at which the next frame's first pixel is sampled
function automatic realtime video_sof_expected();
  return $realtime + 1.5 * vin_period_ns;
endfunction

task automatic video_wait_line(input int line);
  while (video_line < line || !video_active)
    @(video_line_event);
endtask
