// ============================================================================
// horizontal_filter.sv  --  horizontal filter on the vertical results
// ============================================================================

module horizontal_filter
  import admiral_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [H_TAPS-1:0][23:0] vcol,
  input  logic [SB_W-1:0]         vside,
  input  logic [H_TAPS-1:0][9:0]  ch,

  output logic [23:0]             flt_rgb,
  output logic [SB_W-1:0]         flt_side
);

  // Cycles after the window cycle: ch arrives at 2, vcol at 4, flt_rgb at 6.
  localparam int COEF_LATENCY     = 2;
  localparam int VERTICAL_LATENCY = 4;
  localparam int LATENCY          = 6;

  localparam int STAGES     = LATENCY - VERTICAL_LATENCY;
  localparam int COEF_DELAY = VERTICAL_LATENCY - COEF_LATENCY;

  // Taps split into an upper and a lower half
  localparam int UPPER_TAPS = (H_TAPS + 1) / 2;

  localparam int PRODUCT_W = 18;
  localparam int HALF_W    = PRODUCT_W + $clog2(UPPER_TAPS);
  localparam int SUM_W     = PRODUCT_W + $clog2(H_TAPS);

  // A 10-bit tap gives five radix-4 digits, and each digit's row carries a
  // sign-extension constant of 2^(9 + 2i).
  localparam int DIGITS        = 5;
  localparam int SIGN_CONSTANT = 512 + 2048 + 8192 + 32768 + 131072;

  // --------------------------------------------------------------------------
  // Sideband
  // --------------------------------------------------------------------------

  logic [STAGES-1:0][SB_W-1:0] side_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_delay <= '0;
    end else begin
      side_delay <= {side_delay[STAGES-2:0], vside};
    end
  end

  assign flt_side = side_delay[STAGES-1];

  // Stage enables
  logic [STAGES-1:0] scaled;

  assign scaled[0] = vside[1:0] == KIND_SCALED;

  for (genvar s = 1; s < STAGES; s++) begin : g_scaled
    assign scaled[s] = side_delay[s-1][1:0] == KIND_SCALED;
  end

  logic [STAGES-1:0] stage_clk;

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (scaled[s]),
      .test_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Coefficient delay
  // --------------------------------------------------------------------------

  // Left ungated: the sideband of these cycles stays inside the vertical
  // filter, and the taps change only after a coefficient read.
  logic [COEF_DELAY-1:0][H_TAPS-1:0][9:0] coef_delay;

  always_ff @(posedge clk) begin
    coef_delay <= {coef_delay[COEF_DELAY-2:0], ch};
  end

  // --------------------------------------------------------------------------
  // Tap digits
  // --------------------------------------------------------------------------

  // Radix-4 Booth digits of each tap, shared by the three colours
  logic [H_TAPS-1:0][9:0]        tap;
  logic [H_TAPS-1:0][DIGITS-1:0] digit_one;
  logic [H_TAPS-1:0][DIGITS-1:0] digit_two;
  logic [H_TAPS-1:0][DIGITS-1:0] digit_negative;

  assign tap = coef_delay[COEF_DELAY-1];

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      for (int i = 0; i < DIGITS; i++) begin
        logic high;
        logic middle;
        logic low;

        high   = tap[t][2*i+1];
        middle = tap[t][2*i];
        low    = (i == 0) ? 1'b0 : tap[t][2*i-1];

        digit_one[t][i]      = middle ^ low;
        digit_two[t][i]      = (high && !middle && !low) || (!high && middle && low);
        digit_negative[t][i] = high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products and half sums
  // --------------------------------------------------------------------------

  // Each half holds its products, its share of the rounding constant and the
  // sign-extension constants of its partial products.
  localparam logic [HALF_W-1:0] UPPER_CONSTANT = HALF_W'(64 - UPPER_TAPS * SIGN_CONSTANT);
  localparam logic [HALF_W-1:0] LOWER_CONSTANT = HALF_W'(64 - (H_TAPS - UPPER_TAPS) * SIGN_CONSTANT);

  logic [HALF_W-1:0] upper_sum [3];
  logic [HALF_W-1:0] lower_sum [3];
  logic [HALF_W-1:0] half_upper [3];
  logic [HALF_W-1:0] half_lower [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      upper_sum[k] = UPPER_CONSTANT;
      for (int t = 0; t < UPPER_TAPS; t++) begin
        upper_sum[k] = upper_sum[k] + product(vcol[t][8*k +: 8], digit_one[t], digit_two[t], digit_negative[t]);
      end

      lower_sum[k] = LOWER_CONSTANT;
      for (int t = UPPER_TAPS; t < H_TAPS; t++) begin
        lower_sum[k] = lower_sum[k] + product(vcol[t][8*k +: 8], digit_one[t], digit_two[t], digit_negative[t]);
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    half_upper <= upper_sum;
    half_lower <= lower_sum;
  end

  // --------------------------------------------------------------------------
  // Final sum, rounding and clamp
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 3; k++) begin
      flt_rgb[8*k +: 8] <= clamp(SUM_W'($signed(half_upper[k])) + SUM_W'($signed(half_lower[k])));
    end
  end

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // Partial products of a pixel and one tap, without their sign-extension
  // constant: each row is the digit times the pixel, its sign bit inverted.
  function automatic logic [HALF_W-1:0] product(input logic [7:0]        pixel,
                                                input logic [DIGITS-1:0] one,
                                                input logic [DIGITS-1:0] two,
                                                input logic [DIGITS-1:0] negative);
    logic [HALF_W-1:0] sum;
    logic [8:0]        magnitude;
    logic [9:0]        row;

    sum = '0;
    for (int i = 0; i < DIGITS; i++) begin
      magnitude = ({9{one[i]}} & {1'b0, pixel}) | ({9{two[i]}} & {pixel, 1'b0});
      row       = {!negative[i], magnitude ^ {9{negative[i]}}};
      sum       = sum + (HALF_W'(row) << (2 * i)) + (HALF_W'(negative[i]) << (2 * i));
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
