// ============================================================================
// admiral_tb_case.svh  --  case files, programming and expected pixels
// ============================================================================

// ============================================================================
// Case contents
// ============================================================================

string       cases_folder = "tests/cases";
string       case_name = "";
int          case_width;
int          case_height;
int          case_lines_in;
int          case_lines_out;
int          case_h_taps;
logic [15:0] case_ctrl;
logic [6:0]  case_reg_address [$];
logic [15:0] case_reg_data [$];
bit          case_coef_select [$];
logic [5:0]  case_coef_word [$];
logic [63:0] case_coef_data [$];
logic [23:0] case_input [$];
logic [23:0] case_expect [$];

function automatic bit skip_line(input string line);
  if (line.len() == 0)
    return 1;
  if (line.len() >= 2 && line.substr(0, 1) == "//")
    return 1;
  if (line.getc(0) == "#")
    return 1;
  for (int i = 0; i < line.len(); i++)
    if (line.getc(i) != " " && line.getc(i) != "\n" && line.getc(i) != "\r" && line.getc(i) != "\t")
      return 0;
  return 1;
endfunction

function automatic int open_case_file(input string file);
  int handle;
  handle = $fopen({cases_folder, "/", case_name, "/", file}, "r");
  if (handle == 0)
    report_error({"cannot read ", cases_folder, "/", case_name, "/", file});
  return handle;
endfunction

task automatic read_pixels(input string file, inout logic [23:0] pixels [$]);
  int          handle;
  string       line;
  logic [23:0] value;
  pixels = {};
  handle = open_case_file(file);
  if (handle == 0)
    return;
  while ($fgets(line, handle) > 0) begin
    if (skip_line(line))
      continue;
    if ($sscanf(line, "%h", value) == 1)
      pixels.push_back(value);
  end
  $fclose(handle);
endtask

task automatic load_case(input string name);
  int          handle;
  string       line;
  string       key;
  int          value;
  logic [15:0] address;
  logic [15:0] data;
  logic [15:0] select;
  logic [63:0] word;

  case_name = name;
  case_width = 0;
  case_height = 0;
  case_lines_in = 0;
  case_lines_out = 0;
  case_h_taps = 4;
  case_ctrl = 16'h0000;
  case_reg_address = {};
  case_reg_data = {};
  case_coef_select = {};
  case_coef_word = {};
  case_coef_data = {};

  // case.txt
  handle = open_case_file("case.txt");
  if (handle != 0) begin
    while ($fgets(line, handle) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        case (key)
          "width":     case_width = value;
          "height":    case_height = value;
          "lines_in":  case_lines_in = value;
          "lines_out": case_lines_out = value;
          "h_taps":    case_h_taps = value;
          default:     ;
        endcase
      end
    end
    $fclose(handle);
  end

  // regs.txt: CTRL is kept apart and written last, with SCALER_EN
  handle = open_case_file("regs.txt");
  if (handle != 0) begin
    while ($fgets(line, handle) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h", address, data) == 2) begin
        if (address[6:0] == REG_CTRL)
          case_ctrl = data;
        else begin
          case_reg_address.push_back(address[6:0]);
          case_reg_data.push_back(data);
        end
      end
    end
    $fclose(handle);
  end

  // coef.txt
  handle = open_case_file("coef.txt");
  if (handle != 0) begin
    while ($fgets(line, handle) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h %h", select, address, word) == 3) begin
        case_coef_select.push_back(select[0]);
        case_coef_word.push_back(address[5:0]);
        case_coef_data.push_back(word);
      end
    end
    $fclose(handle);
  end

  read_pixels("input.hex", case_input);
  read_pixels("expect.hex", case_expect);

  check(case_width > 0 && case_lines_in > 0, {"case ", name, " has no size"});
  check(case_input.size() == case_width * case_lines_in,
        $sformatf("case %s: input.hex holds %0d pixels, expected %0d", name, case_input.size(), case_width * case_lines_in));
  check(case_expect.size() == OUT_W * case_lines_out,
        $sformatf("case %s: expect.hex holds %0d pixels, expected %0d", name, case_expect.size(), OUT_W * case_lines_out));
  note($sformatf("case %s: %0dx%0d, %0d lines in, %0d lines out, %0d register writes, %0d coefficient words",
                 name, case_width, case_height, case_lines_in, case_lines_out, case_reg_address.size(),
                 case_coef_data.size()));
endtask

function automatic logic [15:0] case_register(input logic [6:0] address, input logic [15:0] fallback);
  logic [15:0] value;
  value = fallback;
  foreach (case_reg_address[i])
    if (case_reg_address[i] == address)
      value = case_reg_data[i];
  return value;
endfunction

// ============================================================================
// Programming
// ============================================================================

// Consecutive addresses go out as one burst
task automatic program_registers(input logic [15:0] ctrl);
  logic [15:0] burst [$];
  logic [6:0]  first;
  int          i;
  i = 0;
  while (i < case_reg_address.size()) begin
    first = case_reg_address[i];
    burst = {};
    burst.push_back(case_reg_data[i]);
    i = i + 1;
    while (i < case_reg_address.size() && case_reg_address[i] == first + 7'(burst.size())
           && case_reg_address[i] != REG_COEF_DATA0) begin
      burst.push_back(case_reg_data[i]);
      i = i + 1;
    end
    reg_write_burst(first, burst);
  end
  write_ctrl(ctrl);
endtask

// Consecutive words of one memory go out as one burst
task automatic program_coefficients();
  logic [63:0] run [$];
  bit          select;
  logic [5:0]  first;
  int          i;
  i = 0;
  while (i < case_coef_data.size()) begin
    select = case_coef_select[i];
    first = case_coef_word[i];
    run = {};
    run.push_back(case_coef_data[i]);
    i = i + 1;
    while (i < case_coef_data.size() && case_coef_select[i] == select
           && case_coef_word[i] == first + 6'(run.size()) && first + run.size() < 64) begin
      run.push_back(case_coef_data[i]);
      i = i + 1;
    end
    coef_write_run(select, first, run);
  end
endtask

function automatic real coefficients_ns();
  real total;
  int  i;
  int  words;
  total = 0.0;
  i = 0;
  while (i < case_coef_data.size()) begin
    words = 1;
    i = i + 1;
    while (i < case_coef_data.size() && case_coef_select[i] == case_coef_select[i - 1]
           && case_coef_word[i] == case_coef_word[i - 1] + 6'd1) begin
      words = words + 1;
      i = i + 1;
    end
    total = total + spi_frame_ns(24 + 64 * words);
  end
  return total;
endfunction

// ============================================================================
// Scaling arithmetic of the specification
// ============================================================================

function automatic int signed16(input logic [15:0] value);
  return int'($signed(value));
endfunction

function automatic int floor_shift(input longint value, input int bits);
  return int'(value >>> bits);
endfunction

function automatic int clamp(input int value, input int low, input int high);
  if (value < low)
    return low;
  if (value > high)
    return high;
  return value;
endfunction

// Pixel of the case input, lines past the file repeat its last two lines
function automatic logic [23:0] input_pixel(input int line, input int column);
  int source;
  source = line;
  if (source >= case_lines_in)
    source = case_lines_in - 2 + (line - case_lines_in) % 2;
  if (source < 0)
    source = 0;
  return case_input[source * case_width + column];
endfunction

// ============================================================================
// Expected pixels
// ============================================================================

logic [23:0] expect_pixels [$];
int          expect_lines = 0;

function automatic void expect_from_case();
  expect_pixels = case_expect;
  expect_lines = case_lines_out;
endfunction

function automatic void expect_none();
  expect_pixels = {};
  expect_lines = 0;
endfunction

// With one tap of 256 in every word the filters pass one input pixel through
// unchanged, so output pixel (k, j) is the input at (m - 1 + vertical_tap,
// c + off + horizontal_tap). vertical_tap_of_phase gives the tap per vertical phase.
int vertical_tap_of_phase [0:31];

function automatic void expect_single_tap(input int lines, input int horizontal_tap);
  longint xpos;
  longint ypos;
  int     m;
  int     c;
  int     phase;
  int     offset;
  int     line;
  int     column;
  expect_pixels = {};
  expect_lines = lines;
  offset = -((case_h_taps - 1) >> 1);
  for (int k = 0; k < lines; k++) begin
    ypos = longint'(signed16(case_register(REG_V_INIT, 16'h0000))) + longint'(k) * longint'(case_register(REG_V_STEP, 16'h2000));
    m = floor_shift(ypos, 14);
    phase = int'((ypos >>> 9) & 31);
    line = clamp(m - 1 + vertical_tap_of_phase[phase], 0, case_height - 1);
    for (int j = 0; j < OUT_W; j++) begin
      xpos = longint'(signed16(case_register(REG_H_INIT, 16'h0000))) + longint'(j) * longint'(case_register(REG_H_STEP, 16'h2000));
      c = floor_shift(xpos, 14);
      column = clamp(c + offset + horizontal_tap, 0, case_width - 1);
      expect_pixels.push_back(input_pixel(line, column));
    end
  end
endfunction

function automatic logic [63:0] single_tap_word(input int tap);
  logic [63:0] word;
  word = 64'd0;
  word[10 * tap +: 10] = 10'd256;
  return word;
endfunction

// ============================================================================
// Split picture and the class decision
// ============================================================================

// Noise in columns below SPLIT_FLAT_FROM and from SPLIT_FLAT_TO on, one colour
// per line between them. With CLS_GRAD 0, CLS_EQ 15 and CLS_RUN 1 a pixel's
// event is set exactly when it equals its left neighbour, so the flat band
// turns text from line 4 on and the noise stays picture.
localparam int          SPLIT_FLAT_FROM  = 600;
localparam int          SPLIT_FLAT_TO    = 1000;
localparam logic [15:0] SPLIT_CLS_THRESH = 16'h001F;

function automatic logic [23:0] split_pixel(input int line, input int column);
  logic [31:0] hash;
  if (column >= SPLIT_FLAT_FROM && column < SPLIT_FLAT_TO)
    return {8'(40 + 16 * line), 8'(200 - 8 * line), 8'(90 + 5 * line)};
  hash = 32'(line) * 32'h9E37_79B1 ^ 32'(column) * 32'h85EB_CA77;
  hash = hash ^ (hash >> 15);
  hash = hash * 32'h2C1B_3C6D;
  hash = hash ^ (hash >> 12);
  return hash[23:0];
endfunction

// Text bits of the split picture, lines 0 to lines - 1 of width columns
bit split_text [$];

function automatic void split_text_build(input int width, input int lines);
  int conf_above [$];
  bit text_above [$];
  bit event_bit;
  int conf;
  split_text = {};
  for (int x = 0; x < width; x++) begin
    conf_above.push_back(0);
    text_above.push_back(1'b0);
  end
  for (int n = 0; n < lines; n++)
    for (int x = 0; x < width; x++) begin
      event_bit = x > 0 && split_pixel(n, x) == split_pixel(n, x - 1);
      conf = clamp(conf_above[x] + (event_bit ? 1 : -1), 0, 7);
      text_above[x] = text_above[x] ? (conf >= 3) : (conf >= 5);
      conf_above[x] = conf;
      split_text.push_back(text_above[x]);
    end
endfunction

// Output lines 0 to lines - 1 of the split picture at 1:1 scaling, where the
// class picks the single tap: smooth words pass (m, c), sharp words (m + 1, c + 1)
function automatic void expect_split_classes(input int lines, input int width, input int height,
                                             input int sharp_at, input int region_high, input int region_low);
  int   m;
  int   c;
  int   votes;
  int   total;
  bit   cls;
  bit   left;
  bit   region;
  int   count;
  int   line;
  int   column;
  split_text_build(width, lines + 3);
  expect_pixels = {};
  expect_lines = lines;
  for (int k = 0; k < lines; k++) begin
    m = k;
    left = 1'b0;
    region = 1'b0;
    count = 0;
    for (int j = 0; j < OUT_W; j++) begin
      c = clamp(j, 0, width - 1);
      votes = 0;
      for (int t = -1; t <= 2; t++)
        votes = votes + int'(split_text[clamp(m + t, 0, height - 1) * width + c]);
      cls = votes + int'(left) + int'(region) >= sharp_at;
      left = cls;
      if (j % 32 == 31) begin
        total = count + int'(cls);
        if (total >= region_high)
          region = 1'b1;
        else if (total <= region_low)
          region = 1'b0;
        count = 0;
      end else
        count = count + int'(cls);
      line = clamp(m + int'(cls), 0, height - 1);
      column = clamp(c + int'(cls), 0, width - 1);
      expect_pixels.push_back(split_pixel(line, column));
    end
  end
endfunction
