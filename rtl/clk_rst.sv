// ============================================================================
// clk_rst.sv  --  test clock muxes and reset generation
// ============================================================================

module clk_rst (
  input  logic clk_core,
  input  logic clk_vin,
  input  logic clk_spi,
  input  logic rst_n,
  input  logic shift_mode,
  input  logic soft_rst_vin,
  input  logic soft_rst_dp,
  output logic clk_vin_muxed,
  output logic clk_spi_muxed,
  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_vin_hard_n,
  output logic rst_vin_n
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Scan shift runs every domain on clk_core
  clock_mux u_vin_mux (
    .clk0    (clk_vin),
    .clk1    (clk_core),
    .sel     (shift_mode),
    .clk_out (clk_vin_muxed)
  );

  clock_mux u_spi_mux (
    .clk0    (clk_spi),
    .clk1    (clk_core),
    .sel     (shift_mode),
    .clk_out (clk_spi_muxed)
  );

  // ==========================================================================
  // Core resets
  // ==========================================================================

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .bypass     (shift_mode),
    .rst_sync_n (rst_core_n)
  );

  logic rst_dp_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rst_dp_q <= 1'b0;
    end else begin
      rst_dp_q <= ~soft_rst_dp;
    end
  end

  // The flop sits in a scan chain, so shift bypasses it
  assign rst_dp_n = shift_mode ? rst_core_n : rst_dp_q;

  // ==========================================================================
  // Input clock resets
  // ==========================================================================

  reset_sync u_vin_reset (
    .clk        (clk_vin_muxed),
    .rst_n      (rst_n),
    .bypass     (shift_mode),
    .rst_sync_n (rst_vin_hard_n)
  );

  logic soft_rst_vin_sync;

  sync_2ff u_soft_vin_sync (
    .clk   (clk_vin_muxed),
    .rst_n (rst_vin_hard_n),
    .d     (soft_rst_vin),
    .q     (soft_rst_vin_sync)
  );

  assign rst_vin_n = rst_vin_hard_n & (shift_mode | ~soft_rst_vin_sync);

endmodule
