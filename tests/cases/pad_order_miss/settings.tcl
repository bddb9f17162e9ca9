# ============================================================================
# settings.tcl  --  pad order that breaks the pad rules
# ============================================================================

# vout_hs on the west, spi_cs_n inside the input bus on the north, the east
# core pair moved to the north, and the south IO pair at the end of the side
set pads_west {
  vin_vs vout_hs vin_de
  vin_b[0] vin_b[1] vin_b[2] vin_b[3] vin_b[4] vin_b[5] vin_b[6] vin_b[7]
  IOVDD IOVSS clk_vin VDD VSS
  vin_g[0] vin_g[1] vin_g[2] vin_g[3] vin_g[4] vin_g[5] vin_g[6] vin_g[7]
}
set pads_north {
  vin_r[0] vin_r[1] vin_r[2] vin_r[3] spi_cs_n vin_r[4] vin_r[5] vin_r[6] vin_r[7]
  VDD VSS rst_n clk_spi spi_mosi spi_miso VDD VSS VDD VSS
}
set pads_east {
  vout_g[0] vout_g[1] vout_g[2] vout_g[3] vout_g[4] vout_g[5] vout_g[6] vout_g[7]
  IOVSS IOVDD vout_b[0] vout_b[1] vout_b[2] vout_b[3]
  clk_vout vout_b[4] vout_b[5] vout_b[6] vout_b[7]
  IOVDD IOVSS vout_de vin_hs vout_vs
}
set pads_south {
  test_mode[0] test_mode[1] scan_en clk_core vout_r[7] vout_r[6] VDD VSS
  vout_r[5] vout_r[4] vout_r[3] vout_r[2] vout_r[1] vout_r[0] IOVDD IOVSS
}
