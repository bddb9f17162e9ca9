// ============================================================================
// line_reader.sv  --  output column window from the line memory
// ============================================================================

module line_reader
  import admiral_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [11:0]                  in_width,

  // writer status
  input  logic                         wr_frame_start,
  input  logic [10:0]                  wr_line,
  input  logic [11:0]                  wr_col,
  input  logic                         wr_line_done,

  // line stream from timing_gen
  input  logic [SB_W-1:0]              gen_side,
  input  logic                         step_pre,
  input  logic                         step_pixel,
  input  logic                         step_first,
  input  logic                         line_begin,
  input  logic                         line_go,

  // positions from scale_dda
  input  logic [3:0][10:0]             next_lines,
  input  logic [4:0]                   next_pv,
  input  logic signed [1:0]            first_col,
  input  logic signed [12:0]           col,
  input  logic [2:0]                   col_step,
  input  logic [4:0]                   col_ph,

  // line memory port B
  output logic [7:0]                   pb_men,
  output logic [7:0][9:0]              pb_addr,
  input  logic [7:0][31:0]             pb_rdata,

  // window bus
  output logic                         win_valid,
  output logic                         win_first,
  output logic [4:0]                   win_ph,
  output logic [4:0]                   win_pv,
  output logic [3:0][7:0]              win_tag,
  output logic [3:0][H_TAPS-1:0][23:0] win_pix,
  output logic [SB_W-1:0]              win_side,
  output logic                         missed_pulse
);

  localparam int PROLOGUE     = (H_TAPS + 1) / 2;
  localparam int RIGHT        = H_TAPS / 2;
  localparam int CENTER       = (H_TAPS - 1) / 2;
  localparam int TAG_COLUMNS  = H_TAPS - CENTER;
  localparam int LEAD_MARGIN  = 8;
  localparam int REUSE_MARGIN = 4;

  // ==========================================================================
  // Line constants, loaded when a line begins
  // ==========================================================================

  logic [11:0]        width_last;
  logic               ring_8;
  logic [3:0]         used_next;
  logic [3:0]         upper_next;
  logic [3:0][1:0]    line_pair;
  logic [3:0]         pair_used;
  logic [3:0]         pair_upper;
  logic [10:0]        bottom_line;
  logic [11:0]        reuse_line;
  logic signed [12:0] prologue_col;

  logic               fetch_pre;
  logic               fetch_pixel;
  logic               fetch_first;
  logic [SB_W-1:0]    fetch_side;
  logic               fetch_begin;
  logic               fetch_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_last <= '0;
      ring_8     <= 1'b0;
    end else begin
      width_last <= in_width - 12'd1;
      ring_8     <= in_width <= 12'd1024;
    end
  end

  always_comb begin
    used_next  = '0;
    upper_next = '0;
    for (int t = 0; t < 4; t++) begin
      used_next[next_lines[t][1:0]] = 1'b1;
      if (ring_8 && next_lines[t][2]) begin
        upper_next[next_lines[t][1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pair   <= '0;
      pair_used   <= '0;
      pair_upper  <= '0;
      bottom_line <= '0;
      reuse_line  <= '0;
      win_pv      <= '0;
    end else if (line_begin) begin
      for (int t = 0; t < 4; t++) begin
        line_pair[t] <= next_lines[t][1:0];
      end
      pair_used   <= used_next;
      pair_upper  <= upper_next;
      bottom_line <= next_lines[3];
      reuse_line  <= {1'b0, next_lines[0]} + (ring_8 ? 12'd8 : 12'd4);
      win_pv      <= next_pv;
    end
  end

  // right column of the next prologue fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue_col <= '0;
    end else if (line_begin) begin
      prologue_col <= 13'(first_col) + 13'(RIGHT - 2 * PROLOGUE + 2);
    end else if (fetch_pre) begin
      prologue_col <= prologue_col + 13'sd2;
    end
  end

  // ==========================================================================
  // Stage 1: column fetch addresses
  // ==========================================================================

  logic signed [12:0] right_col;
  logic signed [12:0] left_col;
  logic               right_enable;
  logic               left_enable;
  logic [1:0]         shift;
  logic [11:0]        right_phys;
  logic [11:0]        left_phys;
  logic [9:0]         even_word;
  logic [9:0]         odd_word;
  logic               even_needed;
  logic               odd_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pre   <= 1'b0;
      fetch_pixel <= 1'b0;
      fetch_first <= 1'b0;
      fetch_side  <= '0;
      fetch_begin <= 1'b0;
      fetch_go    <= 1'b0;
    end else begin
      fetch_pre   <= step_pre;
      fetch_pixel <= step_pixel;
      fetch_first <= step_first;
      fetch_side  <= gen_side;
      fetch_begin <= line_begin;
      fetch_go    <= line_go;
    end
  end

  assign right_col    = fetch_pixel ? col + 13'(RIGHT) : prologue_col;
  assign left_col     = fetch_pixel ? col + 13'(RIGHT - 1) : prologue_col - 13'sd1;
  assign right_enable = fetch_pre || (fetch_pixel && col_step != '0);
  assign left_enable  = fetch_pre || (fetch_pixel && col_step >= 3'd2);
  assign shift        = left_enable ? 2'd2 : {1'b0, right_enable};

  // clamp to the line
  always_comb begin
    if (right_col < 0) begin
      right_phys = '0;
    end else if (right_col > signed'({1'b0, width_last})) begin
      right_phys = width_last;
    end else begin
      right_phys = right_col[11:0];
    end
    if (left_col < 0) begin
      left_phys = '0;
    end else if (left_col > signed'({1'b0, width_last})) begin
      left_phys = width_last;
    end else begin
      left_phys = left_col[11:0];
    end
  end

  // one column a parity; a clamped pair reads one pixel only
  assign even_word   = (left_enable && !left_phys[0]) ? left_phys[10:1] : right_phys[10:1];
  assign odd_word    = (left_enable && left_phys[0]) ? left_phys[10:1] : right_phys[10:1];
  assign even_needed = right_enable && (!right_phys[0] || (left_enable && !left_phys[0]));
  assign odd_needed  = right_enable && (right_phys[0] || (left_enable && left_phys[0]));

  // ==========================================================================
  // Stage 2: port B request and writer check
  // ==========================================================================

  logic              check_fetch;
  logic [11:0]       check_low;
  logic [11:0]       check_high;
  logic              check_pixel;
  logic              check_first;
  logic [SB_W-1:0]   check_side;
  logic [1:0]        check_shift;
  logic              check_left_odd;
  logic              check_right_odd;
  logic [4:0]        check_ph;
  logic              check_begin;
  logic              check_go;
  logic              lead_ok;
  logic              reuse_ok;
  logic              frame_start_1;
  logic              frame_start_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_men          <= '0;
      pb_addr         <= '0;
      check_fetch     <= 1'b0;
      check_low       <= '0;
      check_high      <= '0;
      check_pixel     <= 1'b0;
      check_first     <= 1'b0;
      check_side      <= '0;
      check_shift     <= '0;
      check_left_odd  <= 1'b0;
      check_right_odd <= 1'b0;
      check_ph        <= '0;
      check_begin     <= 1'b0;
      check_go        <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        pb_men[2 * k]      <= pair_used[k] && even_needed;
        pb_men[2 * k + 1]  <= pair_used[k] && odd_needed;
        pb_addr[2 * k]     <= {even_word[9] || pair_upper[k], even_word[8:0]};
        pb_addr[2 * k + 1] <= {odd_word[9] || pair_upper[k], odd_word[8:0]};
      end
      check_fetch     <= right_enable;
      check_low       <= left_enable ? left_phys : right_phys;
      check_high      <= right_phys;
      check_pixel     <= fetch_pixel;
      check_first     <= fetch_first;
      check_side      <= fetch_side;
      check_shift     <= shift;
      check_left_odd  <= left_phys[0];
      check_right_odd <= right_phys[0];
      check_ph        <= col_ph;
      check_begin     <= fetch_begin;
      check_go        <= fetch_go;
    end
  end

  // The writer must stay LEAD_MARGIN pixels ahead on line m+2 and must not
  // reach the columns of line m-1 that are still to be read.
  assign lead_ok  = (bottom_line < wr_line)
                 || ((bottom_line == wr_line) && (wr_line_done || ({1'b0, wr_col} >= {1'b0, check_high} + 13'(LEAD_MARGIN))));
  assign reuse_ok = ({1'b0, wr_line} < reuse_line)
                 || (({1'b0, wr_line} == reuse_line) && ({1'b0, wr_col} + 13'(REUSE_MARGIN) <= {1'b0, check_low}));

  // ==========================================================================
  // Stages 3 and 4: read data and window
  // ==========================================================================

  logic              read_fail;
  logic              read_masked;
  logic              read_pixel;
  logic              read_first;
  logic [SB_W-1:0]   read_side;
  logic [1:0]        read_shift;
  logic              read_left_odd;
  logic              read_right_odd;
  logic [4:0]        read_ph;
  logic              read_begin;
  logic              read_go;

  logic              load_fail;
  logic              load_masked;
  logic              load_pixel;
  logic              load_first;
  logic [SB_W-1:0]   load_side;
  logic [1:0]        load_shift;
  logic              load_left_odd;
  logic              load_right_odd;
  logic [4:0]        load_ph;
  logic              load_begin;
  logic              load_go;
  logic              black_line;
  logic              load_black;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_1  <= 1'b0;
      frame_start_2  <= 1'b0;
      read_fail      <= 1'b0;
      read_masked    <= 1'b0;
      read_pixel     <= 1'b0;
      read_first     <= 1'b0;
      read_side      <= '0;
      read_shift     <= '0;
      read_left_odd  <= 1'b0;
      read_right_odd <= 1'b0;
      read_ph        <= '0;
      read_begin     <= 1'b0;
      read_go        <= 1'b0;
      load_fail      <= 1'b0;
      load_masked    <= 1'b0;
      load_pixel     <= 1'b0;
      load_first     <= 1'b0;
      load_side      <= '0;
      load_shift     <= '0;
      load_left_odd  <= 1'b0;
      load_right_odd <= 1'b0;
      load_ph        <= '0;
      load_begin     <= 1'b0;
      load_go        <= 1'b0;
    end else begin
      frame_start_1  <= wr_frame_start;
      frame_start_2  <= frame_start_1;
      read_fail      <= check_fetch && !(lead_ok && reuse_ok);
      read_masked    <= wr_frame_start || frame_start_1 || frame_start_2;
      read_pixel     <= check_pixel;
      read_first     <= check_first;
      read_side      <= check_side;
      read_shift     <= check_shift;
      read_left_odd  <= check_left_odd;
      read_right_odd <= check_right_odd;
      read_ph        <= check_ph;
      read_begin     <= check_begin;
      read_go        <= check_go;
      load_fail      <= read_fail;
      load_masked    <= read_masked;
      load_pixel     <= read_pixel;
      load_first     <= read_first;
      load_side      <= read_side;
      load_shift     <= read_shift;
      load_left_odd  <= read_left_odd;
      load_right_odd <= read_right_odd;
      load_ph        <= read_ph;
      load_begin     <= read_begin;
      load_go        <= read_go;
    end
  end

  // rest of the line black after a failed check
  assign load_black = black_line || load_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      black_line   <= 1'b0;
      missed_pulse <= 1'b0;
      win_valid    <= 1'b0;
      win_first    <= 1'b0;
      win_ph       <= '0;
      win_side     <= '0;
    end else begin
      if (load_begin) begin
        black_line <= 1'b0;
      end else if (load_fail) begin
        black_line <= 1'b1;
      end
      missed_pulse <= (load_fail && !black_line && !load_masked) || (load_begin && !load_go);
      win_valid    <= load_pixel && !load_black;
      win_first    <= load_first && !load_black;
      win_ph       <= load_ph;
      if (load_pixel && load_black) begin
        win_side <= {load_side[SB_W-1:2], KIND_BLACK};
      end else begin
        win_side <= load_side;
      end
    end
  end

  // window shift register, clocked only when columns arrive
  logic                              window_clk;
  logic [3:0][H_TAPS-1:0][23:0]      window;
  logic [3:0][TAG_COLUMNS-1:0][7:0]  window_tag;
  logic [3:0][31:0]                  left_word;
  logic [3:0][31:0]                  right_word;

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (load_shift != '0),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  for (genvar t = 0; t < 4; t++) begin : g_route
    assign left_word[t]  = pb_rdata[{line_pair[t], load_left_odd}];
    assign right_word[t] = pb_rdata[{line_pair[t], load_right_odd}];
  end

  always_ff @(posedge window_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (load_shift[1]) begin
        for (int u = 0; u < H_TAPS - 2; u++) begin
          window[t][u] <= window[t][u + 2];
        end
        for (int u = 0; u < TAG_COLUMNS - 2; u++) begin
          window_tag[t][u] <= window_tag[t][u + 2];
        end
        window[t][H_TAPS - 2]          <= left_word[t][23:0];
        window[t][H_TAPS - 1]          <= right_word[t][23:0];
        window_tag[t][TAG_COLUMNS - 2] <= left_word[t][31:24];
        window_tag[t][TAG_COLUMNS - 1] <= right_word[t][31:24];
      end else begin
        for (int u = 0; u < H_TAPS - 1; u++) begin
          window[t][u] <= window[t][u + 1];
        end
        for (int u = 0; u < TAG_COLUMNS - 1; u++) begin
          window_tag[t][u] <= window_tag[t][u + 1];
        end
        window[t][H_TAPS - 1]          <= right_word[t][23:0];
        window_tag[t][TAG_COLUMNS - 1] <= right_word[t][31:24];
      end
    end
  end

  assign win_pix = window;

  for (genvar t = 0; t < 4; t++) begin : g_tag
    assign win_tag[t] = window_tag[t][0];
  end

endmodule
