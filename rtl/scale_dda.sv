// ============================================================================
// scale_dda.sv  --  horizontal and vertical scaling positions
// ============================================================================

module scale_dda (
  input  logic               clk,
  input  logic               rst_n,

  // shadowed registers
  input  logic [15:0]        h_step,
  input  logic [15:0]        h_init,
  input  logic [15:0]        v_step,
  input  logic [15:0]        v_init,
  input  logic [11:0]        in_height,

  // line stream
  input  logic               v_restart,
  input  logic               line_begin,
  input  logic               step_pixel,
  input  logic               step_first,

  // pixel position, one cycle after its step
  output logic signed [12:0] col,
  output logic [2:0]         col_step,
  output logic [4:0]         col_ph,
  output logic signed [1:0]  first_col,

  // next output line
  output logic [4:0]         next_pv,
  output logic [3:0][10:0]   next_lines
);

  logic        [13:0] fraction;
  logic        [16:0] fraction_sum;
  logic signed [26:0] ypos;
  logic signed [13:0] next_m;
  logic        [11:0] height_last;
  logic signed [13:0] candidate [4];

  // horizontal position
  assign fraction_sum = {3'b000, fraction} + {1'b0, h_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col      <= '0;
      col_step <= '0;
      col_ph   <= '0;
      fraction <= '0;
    end else if (step_pixel && step_first) begin
      col      <= {{11{h_init[15]}}, h_init[15:14]};
      col_step <= '0;
      col_ph   <= h_init[13:9];
      fraction <= h_init[13:0];
    end else if (step_pixel) begin
      col      <= col + signed'({10'd0, fraction_sum[16:14]});
      col_step <= fraction_sum[16:14];
      col_ph   <= fraction_sum[13:9];
      fraction <= fraction_sum[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_col <= '0;
    end else begin
      first_col <= h_init[15:14];
    end
  end

  // vertical position of the next line to begin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ypos <= '0;
    end else if (line_begin) begin
      ypos <= ypos + signed'({11'd0, v_step});
    end else if (v_restart) begin
      ypos <= {{11{v_init[15]}}, v_init};
    end
  end

  assign next_m = {ypos[26], ypos[26:14]};

  // clamped input lines m-1 .. m+2
  for (genvar t = 0; t < 4; t++) begin : g_line
    assign candidate[t] = next_m + 14'(t - 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      height_last <= '0;
      next_pv     <= '0;
      next_lines  <= '0;
    end else begin
      height_last <= in_height - 12'd1;
      next_pv     <= ypos[13:9];
      for (int t = 0; t < 4; t++) begin
        if (candidate[t] < 0) begin
          next_lines[t] <= '0;
        end else if (candidate[t] > signed'({2'b00, height_last})) begin
          next_lines[t] <= height_last[10:0];
        end else begin
          next_lines[t] <= candidate[t][10:0];
        end
      end
    end
  end

endmodule
