// ============================================================================
// vin_capture.sv  --  input pin registers and line and frame marking
// ============================================================================

module vin_capture (
  input  logic        clk_vin,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  vin_r,
  input  logic [7:0]  vin_g,
  input  logic [7:0]  vin_b,
  input  logic        vin_de,
  // Line starts are taken from DE, so HSYNC is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        vin_hs,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        vin_vs,
  output logic        cap_valid,
  output logic [25:0] cap_data
);

  logic [23:0] pin_pixel;
  logic        pin_de;
  logic        pin_vs;
  logic        vs_last;
  logic        frame_pending;
  logic        line_start;
  logic        frame_start;
  logic        data_clock;

  // Pin registers
  always_ff @(posedge clk_vin or negedge rst_n) begin
    if (!rst_n) begin
      pin_de <= 1'b0;
      pin_vs <= 1'b0;
    end else begin
      pin_de <= vin_de;
      pin_vs <= vin_vs;
    end
  end

  always_ff @(posedge clk_vin) begin
    pin_pixel <= {vin_r, vin_g, vin_b};
  end

  // Line and frame marking
  assign line_start  = pin_de & ~cap_valid;
  assign frame_start = line_start & frame_pending;

  always_ff @(posedge clk_vin or negedge rst_n) begin
    if (!rst_n) begin
      vs_last       <= 1'b0;
      frame_pending <= 1'b0;
      cap_valid     <= 1'b0;
    end else begin
      vs_last   <= pin_vs;
      cap_valid <= pin_de;
      if (pin_vs & ~vs_last) begin
        frame_pending <= 1'b1;
      end else if (line_start) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // Entry register
  clock_gate data_gate (
    .clk     (clk_vin),
    .enable  (pin_de),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    cap_data <= {frame_start, line_start, pin_pixel};
  end

endmodule
