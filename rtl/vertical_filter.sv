// ============================================================================
// vertical_filter.sv  --  four-tap vertical filter on every column
// ============================================================================

module vertical_filter
  import admiral_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [3:0][H_TAPS-1:0][23:0] win_pix,
  input  logic [SB_W-1:0]              win_side,
  input  logic [3:0][9:0]              cv,

  output logic [H_TAPS-1:0][23:0]      vcol,
  output logic [SB_W-1:0]              vside
);

  // Window cycle to vcol. The coefficients arrive two cycles after the
  // window cycle, so the pixels wait two cycles for them.
  localparam int LATENCY = 4;

  // Product of an 8-bit pixel and a 10-bit tap, and a sum of two
  localparam int PRODUCT_W = 18;
  localparam int PAIR_W    = PRODUCT_W + 1;
  localparam int SUM_W     = PRODUCT_W + 2;

  // A 10-bit tap gives five radix-4 digits, and each digit's row carries a
  // sign-extension constant of 2^(9 + 2i).
  localparam int DIGITS        = 5;
  localparam int SIGN_CONSTANT = 512 + 2048 + 8192 + 32768 + 131072;

  // --------------------------------------------------------------------------
  // Sideband
  // --------------------------------------------------------------------------

  // Never gated, so blank and sync cycles advance in every cycle.
  logic [LATENCY-1:0][SB_W-1:0] side_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_delay <= '0;
    end else begin
      side_delay <= {side_delay[LATENCY-2:0], win_side};
    end
  end

  assign vside = side_delay[LATENCY-1];

  // Stage enables: data registers load only for scaled pixels
  logic [LATENCY-1:0] scaled;

  assign scaled[0] = win_side[1:0] == KIND_SCALED;

  for (genvar s = 1; s < LATENCY; s++) begin : g_scaled
    assign scaled[s] = side_delay[s-1][1:0] == KIND_SCALED;
  end

  logic [LATENCY-1:0] stage_clk;

  for (genvar s = 0; s < LATENCY; s++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (scaled[s]),
      .test_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Pixel delay
  // --------------------------------------------------------------------------

  logic [3:0][H_TAPS-1:0][23:0] pixel_delay1;
  logic [3:0][H_TAPS-1:0][23:0] pixel_delay2;

  always_ff @(posedge stage_clk[0]) begin
    pixel_delay1 <= win_pix;
  end

  always_ff @(posedge stage_clk[1]) begin
    pixel_delay2 <= pixel_delay1;
  end

  // --------------------------------------------------------------------------
  // Tap digits
  // --------------------------------------------------------------------------

  // Radix-4 Booth digits of each tap, shared by every column and colour
  logic [3:0][DIGITS-1:0] digit_one;
  logic [3:0][DIGITS-1:0] digit_two;
  logic [3:0][DIGITS-1:0] digit_negative;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < DIGITS; i++) begin
        logic high;
        logic middle;
        logic low;

        high   = cv[t][2*i+1];
        middle = cv[t][2*i];
        low    = (i == 0) ? 1'b0 : cv[t][2*i-1];

        digit_one[t][i]      = middle ^ low;
        digit_two[t][i]      = (high && !middle && !low) || (!high && middle && low);
        digit_negative[t][i] = high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products and pair sums
  // --------------------------------------------------------------------------

  // Each pair holds two products, the rounding constant shared out, and the
  // sign-extension constants of its ten partial products.
  localparam logic [PAIR_W-1:0] PAIR_CONSTANT = PAIR_W'(64 - 2 * SIGN_CONSTANT);

  logic [PAIR_W-1:0] pair_upper_sum [H_TAPS][3];
  logic [PAIR_W-1:0] pair_lower_sum [H_TAPS][3];
  logic [PAIR_W-1:0] pair_upper [H_TAPS][3];
  logic [PAIR_W-1:0] pair_lower [H_TAPS][3];

  always_comb begin
    for (int u = 0; u < H_TAPS; u++) begin
      for (int k = 0; k < 3; k++) begin
        pair_upper_sum[u][k] = product(pixel_delay2[0][u][8*k +: 8], digit_one[0], digit_two[0], digit_negative[0])
                             + product(pixel_delay2[1][u][8*k +: 8], digit_one[1], digit_two[1], digit_negative[1])
                             + PAIR_CONSTANT;
        pair_lower_sum[u][k] = product(pixel_delay2[2][u][8*k +: 8], digit_one[2], digit_two[2], digit_negative[2])
                             + product(pixel_delay2[3][u][8*k +: 8], digit_one[3], digit_two[3], digit_negative[3])
                             + PAIR_CONSTANT;
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    pair_upper <= pair_upper_sum;
    pair_lower <= pair_lower_sum;
  end

  // --------------------------------------------------------------------------
  // Final sum, rounding and clamp
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[3]) begin
    for (int u = 0; u < H_TAPS; u++) begin
      for (int k = 0; k < 3; k++) begin
        vcol[u][8*k +: 8] <= clamp(SUM_W'($signed(pair_upper[u][k])) + SUM_W'($signed(pair_lower[u][k])));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // Partial products of a pixel and one tap, without their sign-extension
  // constant: each row is the digit times the pixel, its sign bit inverted.
  function automatic logic [PAIR_W-1:0] product(input logic [7:0]        pixel,
                                                input logic [DIGITS-1:0] one,
                                                input logic [DIGITS-1:0] two,
                                                input logic [DIGITS-1:0] negative);
    logic [PAIR_W-1:0] sum;
    logic [8:0]        magnitude;
    logic [9:0]        row;

    sum = '0;
    for (int i = 0; i < DIGITS; i++) begin
      magnitude = ({9{one[i]}} & {1'b0, pixel}) | ({9{two[i]}} & {pixel, 1'b0});
      row       = {!negative[i], magnitude ^ {9{negative[i]}}};
      sum       = sum + (PAIR_W'(row) << (2 * i)) + (PAIR_W'(negative[i]) << (2 * i));
    end
    product = sum;
  endfunction

  // Sum already holds the rounding constant: drop 8 fraction bits and clamp.
  function automatic logic [7:0] clamp(input logic signed [SUM_W-1:0] sum);
    if (sum[SUM_W-1]) begin
      clamp = 8'd0;
    end else if (|sum[SUM_W-2:16]) begin
      clamp = 8'd255;
    end else begin
      clamp = sum[15:8];
    end
  endfunction

endmodule
