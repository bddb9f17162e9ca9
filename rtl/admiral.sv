// ============================================================================
// admiral.sv  --  chip top with pad ring and test muxes
// ============================================================================

module admiral (
  // Core clock and reset
  input  wire       clk_core,
  input  wire       rst_n,

  // Input pixel bus
  input  wire       clk_vin,
  input  wire [7:0] vin_r,
  input  wire [7:0] vin_g,
  input  wire [7:0] vin_b,
  input  wire       vin_de,
  input  wire       vin_hs,
  input  wire       vin_vs,

  // Output pixel bus
  output wire       clk_vout,
  output wire [7:0] vout_r,
  output wire [7:0] vout_g,
  output wire [7:0] vout_b,
  output wire       vout_de,
  output wire       vout_hs,
  output wire       vout_vs,

  // SPI
  input  wire       clk_spi,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,

  // Test
  input  wire [1:0] test_mode,
  input  wire       scan_en
);

  // ==========================================================================
  // Input pads
  // ==========================================================================

  logic       in_clk_core;
  logic       in_rst_n;
  logic       in_clk_vin;
  logic [7:0] in_vin_r;
  logic [7:0] in_vin_g;
  logic [7:0] in_vin_b;
  logic       in_vin_de;
  logic       in_vin_hs;
  logic       in_vin_vs;
  logic       in_clk_spi;
  logic       in_spi_cs_n;
  logic       in_spi_mosi;
  logic [1:0] in_test_mode;
  logic       in_scan_en;

  pad_in u_pad_clk_core             (.pad (clk_core),  .core (in_clk_core));
  pad_in u_pad_rst_n                (.pad (rst_n),     .core (in_rst_n));
  pad_in u_pad_clk_vin              (.pad (clk_vin),   .core (in_clk_vin));
  pad_in u_pad_vin_r [7:0]          (.pad (vin_r),     .core (in_vin_r));
  pad_in u_pad_vin_g [7:0]          (.pad (vin_g),     .core (in_vin_g));
  pad_in u_pad_vin_b [7:0]          (.pad (vin_b),     .core (in_vin_b));
  pad_in u_pad_vin_de               (.pad (vin_de),    .core (in_vin_de));
  pad_in u_pad_vin_hs               (.pad (vin_hs),    .core (in_vin_hs));
  pad_in u_pad_vin_vs               (.pad (vin_vs),    .core (in_vin_vs));
  pad_in u_pad_clk_spi              (.pad (clk_spi),   .core (in_clk_spi));
  pad_in u_pad_spi_cs_n             (.pad (spi_cs_n),  .core (in_spi_cs_n));
  pad_in u_pad_spi_mosi             (.pad (spi_mosi),  .core (in_spi_mosi));
  pad_in u_pad_test_mode [1:0]      (.pad (test_mode), .core (in_test_mode));
  pad_in u_pad_scan_en              (.pad (scan_en),   .core (in_scan_en));

  // ==========================================================================
  // Core
  // ==========================================================================

  logic [7:0] core_vout_r;
  logic [7:0] core_vout_g;
  logic [7:0] core_vout_b;
  logic       core_vout_de;
  logic       core_vout_hs;
  logic       core_vout_vs;
  logic       core_spi_miso;
  logic       shift_mode;
  logic       bist_mode;
  logic       bist_done;
  logic       bist_fail;

  admiral_core u_core (
    .clk_core   (in_clk_core),
    .rst_n      (in_rst_n),
    .clk_vin    (in_clk_vin),
    .vin_r      (in_vin_r),
    .vin_g      (in_vin_g),
    .vin_b      (in_vin_b),
    .vin_de     (in_vin_de),
    .vin_hs     (in_vin_hs),
    .vin_vs     (in_vin_vs),
    .vout_r     (core_vout_r),
    .vout_g     (core_vout_g),
    .vout_b     (core_vout_b),
    .vout_de    (core_vout_de),
    .vout_hs    (core_vout_hs),
    .vout_vs    (core_vout_vs),
    .clk_spi    (in_clk_spi),
    .spi_cs_n   (in_spi_cs_n),
    .spi_mosi   (in_spi_mosi),
    .spi_miso   (core_spi_miso),
    .test_mode  (in_test_mode),
    .scan_en    (in_scan_en),
    .shift_mode (shift_mode),
    .bist_mode  (bist_mode),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Test muxes
  // ==========================================================================

  logic [7:0] scan_out;
  logic [7:0] out_vout_r;
  logic       out_vout_de;
  logic       out_vout_hs;

  // Chain outputs are reconnected by the scan stitching after placement
  scan_tie u_scan_tie [7:0] (.out (scan_out));

  assign out_vout_r  = shift_mode ? scan_out : core_vout_r;
  assign out_vout_de = bist_mode ? bist_done : core_vout_de;
  assign out_vout_hs = bist_mode ? bist_fail : core_vout_hs;

  // ==========================================================================
  // Output pads
  // ==========================================================================

  // clk_vout is forwarded from the core clock net beside the output registers
  pad_out u_pad_clk_vout            (.core (in_clk_core),   .pad (clk_vout));
  pad_out u_pad_vout_r [7:0]        (.core (out_vout_r),    .pad (vout_r));
  pad_out u_pad_vout_g [7:0]        (.core (core_vout_g),   .pad (vout_g));
  pad_out u_pad_vout_b [7:0]        (.core (core_vout_b),   .pad (vout_b));
  pad_out u_pad_vout_de             (.core (out_vout_de),   .pad (vout_de));
  pad_out u_pad_vout_hs             (.core (out_vout_hs),   .pad (vout_hs));
  pad_out u_pad_vout_vs             (.core (core_vout_vs),  .pad (vout_vs));
  pad_out u_pad_spi_miso            (.core (core_spi_miso), .pad (spi_miso));

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  pad_supply #(.KIND ("VDD"))   u_pad_vdd_0 ();
  pad_supply #(.KIND ("VDD"))   u_pad_vdd_1 ();
  pad_supply #(.KIND ("VDD"))   u_pad_vdd_2 ();
  pad_supply #(.KIND ("VDD"))   u_pad_vdd_3 ();
  pad_supply #(.KIND ("VDD"))   u_pad_vdd_4 ();
  pad_supply #(.KIND ("VSS"))   u_pad_vss_0 ();
  pad_supply #(.KIND ("VSS"))   u_pad_vss_1 ();
  pad_supply #(.KIND ("VSS"))   u_pad_vss_2 ();
  pad_supply #(.KIND ("VSS"))   u_pad_vss_3 ();
  pad_supply #(.KIND ("VSS"))   u_pad_vss_4 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd_0 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd_1 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd_2 ();
  pad_supply #(.KIND ("IOVDD")) u_pad_iovdd_3 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss_0 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss_1 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss_2 ();
  pad_supply #(.KIND ("IOVSS")) u_pad_iovss_3 ();

endmodule
