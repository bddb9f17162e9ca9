// ============================================================================
// chip_instance.svh  --  chip pins and the netlist under test
// ============================================================================

logic       clk_core;
logic       rst_n;
logic       clk_vin;
logic [7:0] vin_r;
logic [7:0] vin_g;
logic [7:0] vin_b;
logic       vin_de;
logic       vin_hs;
logic       vin_vs;
logic       clk_spi;
logic       spi_cs_n;
logic       spi_mosi;
logic [1:0] test_mode;
logic       scan_en;

wire        clk_vout;
wire  [7:0] vout_r;
wire  [7:0] vout_g;
wire  [7:0] vout_b;
wire        vout_de;
wire        vout_hs;
wire        vout_vs;
wire        spi_miso;

admiral dut (
  .clk_core  (clk_core),
  .rst_n     (rst_n),
  .clk_vin   (clk_vin),
  .vin_r     (vin_r),
  .vin_g     (vin_g),
  .vin_b     (vin_b),
  .vin_de    (vin_de),
  .vin_hs    (vin_hs),
  .vin_vs    (vin_vs),
  .clk_vout  (clk_vout),
  .vout_r    (vout_r),
  .vout_g    (vout_g),
  .vout_b    (vout_b),
  .vout_de   (vout_de),
  .vout_hs   (vout_hs),
  .vout_vs   (vout_vs),
  .clk_spi   (clk_spi),
  .spi_cs_n  (spi_cs_n),
  .spi_mosi  (spi_mosi),
  .spi_miso  (spi_miso),
  .test_mode (test_mode),
  .scan_en   (scan_en)
);

// Pins that no test drives otherwise
initial begin
  vin_r    = '0;
  vin_g    = '0;
  vin_b    = '0;
  vin_de   = 1'b0;
  vin_hs   = 1'b0;
  vin_vs   = 1'b0;
  clk_spi  = 1'b0;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
end
