// ============================================================================
// timing_gen.sv  --  panel timing, line pacing and output registers
// ============================================================================

module timing_gen
  import admiral_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // control and line rule
  input  logic            scaler_en,
  input  logic            input_timeout,
  input  logic            wr_frame_start,
  input  logic            sched_go,
  input  logic            sched_miss,

  // panel timing, shadowed at the output frame start
  input  logic [7:0]      out_hsync,
  input  logic [9:0]      out_hblank,
  input  logic [11:0]     out_htotal,
  input  logic [3:0]      out_vsync,
  input  logic [5:0]      out_vbp,
  input  logic [5:0]      out_vfp,
  input  logic [10:0]     out_vtotal,
  input  logic [7:0]      bg_r,
  input  logic [7:0]      bg_g,
  input  logic [7:0]      bg_b,
  input  logic            out_6bit,

  // line stream to the reader and scale_dda
  output logic [SB_W-1:0] gen_side,
  output logic            step_pre,
  output logic            step_pixel,
  output logic            step_first,
  output logic            line_begin,
  output logic            line_go,
  output logic            v_restart,

  // status
  output logic            out_frame_start,
  output logic            frame_abort_pulse,
  output logic            locked,

  // filter result and panel pins
  input  logic [23:0]     flt_rgb,
  input  logic [SB_W-1:0] flt_side,
  output logic [7:0]      vout_r,
  output logic [7:0]      vout_g,
  output logic [7:0]      vout_b,
  output logic            vout_de,
  output logic            vout_hs,
  output logic            vout_vs
);

  localparam int PROLOGUE  = (H_TAPS + 1) / 2;
  localparam int ARM_DELAY = 16;

  typedef enum logic [2:0] {
    S_FREE,
    S_HBLANK,
    S_PROLOGUE,
    S_ACTIVE,
    S_VFP,
    S_VSYNC,
    S_WAIT
  } state_t;

  state_t      state;
  logic [11:0] count;
  logic [10:0] vcount;
  logic [9:0]  line_index;
  logic [1:0]  prologue_count;
  logic        line_black;
  logic        abort_pending;
  logic        frame_ready;
  logic        lock_frame;
  logic        sync_last;
  logic [4:0]  arm_count;
  logic        armed;
  logic        free_request;
  logic        decided;
  logic        in_frame;

  logic [11:0] htotal_last;
  logic [10:0] vtotal_last;
  logic [9:0]  begin_threshold;
  logic [11:0] free_first_col;
  logic [10:0] free_first_line;
  logic [10:0] free_end_line;
  logic        free_active;

  // Thresholds follow the shadowed timing at once, so that the first line
  // after a reset and after an output frame start already has its length.
  always_comb begin
    htotal_last     = out_htotal - 12'd1;
    vtotal_last     = out_vtotal - 11'd1;
    if (out_hblank > 10'(PROLOGUE)) begin
      begin_threshold = out_hblank - 10'(PROLOGUE + 1);
    end else begin
      begin_threshold = '0;
    end
    free_first_col  = out_htotal - 12'(OUT_W);
    free_first_line = {7'd0, out_vsync} + {5'd0, out_vbp};
    free_end_line   = {7'd0, out_vsync} + {5'd0, out_vbp} + 11'(OUT_H);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_request <= 1'b1;
    end else begin
      free_request <= !scaler_en || (input_timeout && !wr_frame_start);
    end
  end

  // input frame armed for output line 0
  assign armed    = frame_ready && (arm_count == '0);
  assign decided  = (count >= {2'b00, begin_threshold}) && (sched_go || sched_miss);
  assign in_frame = (state == S_HBLANK) || (state == S_PROLOGUE) || (state == S_ACTIVE);

  assign sync_last = (state == S_VSYNC) && (count >= htotal_last) && (vcount + 11'd1 >= {7'd0, out_vsync});

  // Lock frame: the input frame whose start ended free run. If its line 0
  // could already begin when the sync lines end, the whole frame would run
  // late and miss windows in the four-line ring, so line 0 waits for the next
  // input frame start instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_frame <= 1'b0;
    end else if (state == S_FREE) begin
      lock_frame <= wr_frame_start && scaler_en;
    end else if (state != S_VSYNC) begin
      lock_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
      arm_count   <= '0;
    end else begin
      if (wr_frame_start) begin
        frame_ready <= 1'b1;
      end else if (state == S_FREE) begin
        frame_ready <= 1'b0;
      end else if (state == S_WAIT && armed && decided && !free_request) begin
        frame_ready <= 1'b0;
      end else if (sync_last && lock_frame && (sched_go || sched_miss)) begin
        frame_ready <= 1'b0;
      end
      if (wr_frame_start) begin
        arm_count <= 5'(ARM_DELAY);
      end else if (arm_count != '0) begin
        arm_count <= arm_count - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Line and frame sequence
  // ==========================================================================

  // out_frame_start is held high in reset, so the panel timing loads then and
  // the first free-run frame runs with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= S_FREE;
      count             <= '0;
      vcount            <= '0;
      line_index        <= '0;
      prologue_count    <= '0;
      line_black        <= 1'b0;
      abort_pending     <= 1'b0;
      out_frame_start   <= 1'b1;
      frame_abort_pulse <= 1'b0;
      line_begin        <= 1'b0;
      line_go           <= 1'b0;
    end else begin
      out_frame_start   <= 1'b0;
      frame_abort_pulse <= 1'b0;
      line_begin        <= 1'b0;

      // abort of a frame still in its active lines
      if (in_frame && wr_frame_start) begin
        frame_abort_pulse <= 1'b1;
      end

      case (state)

        S_FREE: begin
          // An input frame start with the scaler enabled ends free run at once,
          // so that the output locks to the first input frame.
          // Inside the free-run vertical sync the sync lines go on as the
          // locked frame's own, so the pulse keeps its length.
          if (wr_frame_start && scaler_en) begin
            state <= S_VSYNC;
            if (vcount >= {7'd0, out_vsync} || (count >= htotal_last && vcount + 11'd1 >= {7'd0, out_vsync})) begin
              count           <= '0;
              vcount          <= '0;
              out_frame_start <= 1'b1;
            end else if (count >= htotal_last) begin
              count  <= '0;
              vcount <= vcount + 11'd1;
            end else begin
              count <= count + 12'd1;
            end
          end else if (count >= htotal_last) begin
            count <= '0;
            if (vcount >= vtotal_last) begin
              vcount          <= '0;
              out_frame_start <= 1'b1;
              if (!free_request) begin
                state <= S_VSYNC;
              end
            end else begin
              vcount <= vcount + 11'd1;
            end
          end else begin
            count <= count + 12'd1;
          end
        end

        S_HBLANK: begin
          if (wr_frame_start) begin
            count      <= '0;
            vcount     <= '0;
            line_index <= '0;
            if (out_vfp == '0) begin
              state           <= S_VSYNC;
              out_frame_start <= 1'b1;
            end else begin
              state <= S_VFP;
            end
          end else if (free_request) begin
            state           <= S_FREE;
            count           <= '0;
            vcount          <= '0;
            out_frame_start <= 1'b1;
          end else if (decided) begin
            state          <= S_PROLOGUE;
            prologue_count <= '0;
            line_black     <= sched_miss;
            line_begin     <= 1'b1;
            line_go        <= !sched_miss;
          end else if (count != '1) begin
            count <= count + 12'd1;
          end
        end

        S_PROLOGUE: begin
          if (wr_frame_start) begin
            line_black    <= 1'b1;
            abort_pending <= 1'b1;
          end
          if (prologue_count == 2'(PROLOGUE - 1)) begin
            state <= S_ACTIVE;
            count <= '0;
          end else begin
            prologue_count <= prologue_count + 2'd1;
          end
        end

        S_ACTIVE: begin
          if (wr_frame_start) begin
            line_black    <= 1'b1;
            abort_pending <= 1'b1;
          end
          if (count == 12'(OUT_W - 1)) begin
            count         <= '0;
            abort_pending <= 1'b0;
            if (free_request) begin
              state           <= S_FREE;
              vcount          <= '0;
              out_frame_start <= 1'b1;
            end else if (abort_pending || wr_frame_start || line_index == 10'(OUT_H - 1)) begin
              vcount     <= '0;
              line_index <= '0;
              if (out_vfp == '0) begin
                state           <= S_VSYNC;
                out_frame_start <= 1'b1;
              end else begin
                state <= S_VFP;
              end
            end else begin
              state      <= S_HBLANK;
              line_index <= line_index + 10'd1;
            end
          end else begin
            count <= count + 12'd1;
          end
        end

        S_VFP: begin
          if (free_request) begin
            state           <= S_FREE;
            count           <= '0;
            vcount          <= '0;
            out_frame_start <= 1'b1;
          end else if (count >= htotal_last) begin
            count <= '0;
            if (vcount + 11'd1 >= {5'd0, out_vfp}) begin
              state           <= S_VSYNC;
              vcount          <= '0;
              out_frame_start <= 1'b1;
            end else begin
              vcount <= vcount + 11'd1;
            end
          end else begin
            count <= count + 12'd1;
          end
        end

        S_VSYNC: begin
          if (free_request) begin
            state           <= S_FREE;
            count           <= '0;
            vcount          <= '0;
            out_frame_start <= 1'b1;
          end else if (count >= htotal_last) begin
            count <= '0;
            if (vcount + 11'd1 >= {7'd0, out_vsync}) begin
              state  <= S_WAIT;
              vcount <= '0;
            end else begin
              vcount <= vcount + 11'd1;
            end
          end else begin
            count <= count + 12'd1;
          end
        end

        S_WAIT: begin
          if (free_request) begin
            state           <= S_FREE;
            count           <= '0;
            vcount          <= '0;
            out_frame_start <= 1'b1;
          end else if (armed && decided) begin
            state          <= S_PROLOGUE;
            prologue_count <= '0;
            line_index     <= '0;
            line_black     <= sched_miss;
            line_begin     <= 1'b1;
            line_go        <= !sched_miss;
          end else if (count >= htotal_last) begin
            count <= '0;
          end else begin
            count <= count + 12'd1;
          end
        end

        default: begin
          state <= S_FREE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Line stream, one cycle after the state
  // ==========================================================================

  assign free_active = (vcount >= free_first_line) && (vcount < free_end_line) && (count >= free_first_col);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_side   <= '0;
      step_pre   <= 1'b0;
      step_pixel <= 1'b0;
      step_first <= 1'b0;
      v_restart  <= 1'b1;
      locked     <= 1'b0;
    end else begin
      case (state)
        S_ACTIVE: begin
          gen_side <= {1'b1, 1'b0, 1'b0, line_black ? KIND_BLACK : KIND_SCALED};
        end
        S_FREE: begin
          gen_side <= {free_active, count < {4'd0, out_hsync}, vcount < {7'd0, out_vsync}, free_active ? KIND_BG : KIND_BLANK};
        end
        default: begin
          gen_side <= {1'b0, count < {4'd0, out_hsync}, state == S_VSYNC, KIND_BLANK};
        end
      endcase
      step_pre   <= (state == S_PROLOGUE) && !line_black;
      step_pixel <= (state == S_ACTIVE) && !line_black;
      step_first <= (state == S_ACTIVE) && !line_black && (count == '0);
      v_restart  <= (state == S_FREE) || (state == S_VFP) || (state == S_VSYNC) || (state == S_WAIT);
      locked     <= state != S_FREE;
    end
  end

  // ==========================================================================
  // 6-bit output with ordered dither (release 1.3, specification section 9.1)
  // ==========================================================================

  // The output frame start reaches the output registers 12 cycles after the
  // state: one to the line stream, then 11 through the reader and filters.
  localparam int FRAME_DELAY = 12;

  logic [FRAME_DELAY-1:0] frame_delay;
  logic                   frame_at_output;
  logic                   dither_on;
  logic [1:0]             dither_frame;
  logic                   dither_x;
  logic                   dither_y;
  logic [1:0]             dither_t;
  logic [23:0]            pixel_rgb;

  assign frame_at_output = frame_delay[FRAME_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay  <= '0;
      dither_on    <= 1'b0;
      dither_frame <= '0;
      dither_x     <= 1'b0;
      dither_y     <= 1'b0;
    end else begin
      frame_delay <= {frame_delay[FRAME_DELAY-2:0], out_frame_start};
      if (frame_at_output) begin
        dither_on    <= out_6bit;
        dither_frame <= dither_frame + 2'd1;
      end
      // x: column parity within the active line; y: line parity in the frame
      dither_x <= flt_side[4] && !dither_x;
      if (frame_at_output) begin
        dither_y <= 1'b0;
      end else if (vout_de && !flt_side[4]) begin
        dither_y <= !dither_y;
      end
    end
  end

  // Threshold (M[y][x] + F) mod 4 with M = {{0, 2}, {3, 1}}
  assign dither_t = {dither_x ^ dither_y, dither_y} + dither_frame;

  function automatic logic [7:0] dither6(input logic [7:0] value, input logic [1:0] threshold);
    logic [8:0] sum;
    sum = {1'b0, value} + {7'd0, threshold};
    return {sum[8] ? 6'h3F : sum[7:2], 2'b00};
  endfunction

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_comb begin
    case (flt_side[1:0])
      KIND_SCALED: pixel_rgb = flt_rgb;
      KIND_BG:     pixel_rgb = {bg_r, bg_g, bg_b};
      default:     pixel_rgb = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_r  <= '0;
      vout_g  <= '0;
      vout_b  <= '0;
      vout_de <= 1'b0;
      vout_hs <= 1'b0;
      vout_vs <= 1'b0;
    end else begin
      if (dither_on) begin
        vout_r <= dither6(pixel_rgb[23:16], dither_t);
        vout_g <= dither6(pixel_rgb[15:8], dither_t);
        vout_b <= dither6(pixel_rgb[7:0], dither_t);
      end else begin
        vout_r <= pixel_rgb[23:16];
        vout_g <= pixel_rgb[15:8];
        vout_b <= pixel_rgb[7:0];
      end
      vout_de <= flt_side[4];
      vout_hs <= flt_side[3];
      vout_vs <= flt_side[2];
    end
  end

endmodule
