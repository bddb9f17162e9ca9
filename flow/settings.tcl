# ============================================================================
# settings.tcl  --  layout settings by stage of the flow
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization   0.52
set pad_depth          180.0
set bondpad_size       70.0
set sealring_offset    70.0
set core_margin        35.0
set site_name          CoreSite

# Pad order: north and south left to right, east and west bottom to top.
# The input bus runs up the west side and on along the north, the output
# bus runs down the east side and on along the south. clk_vin has 13 bus
# pads on one side and 14 on the other, so that its tree to the capture
# registers reaches both ends of the bus in about the same wire length.
set pads_west {
  vin_vs vin_hs vin_de
  vin_b[0] vin_b[1] vin_b[2] vin_b[3] vin_b[4] vin_b[5] vin_b[6] vin_b[7]
  IOVDD IOVSS VDD VSS
  vin_g[0] vin_g[1] clk_vin vin_g[2] vin_g[3] vin_g[4] vin_g[5] vin_g[6] vin_g[7]
}
set pads_north {
  vin_r[0] vin_r[1] vin_r[2] vin_r[3] vin_r[4] vin_r[5] vin_r[6] vin_r[7]
  VDD VSS rst_n spi_cs_n clk_spi spi_mosi spi_miso VDD VSS
}
set pads_east {
  vout_g[0] vout_g[1] vout_g[2] vout_g[3] vout_g[4] vout_g[5] vout_g[6] vout_g[7]
  IOVSS IOVDD vout_b[0] vout_b[1] vout_b[2] vout_b[3]
  VDD VSS clk_vout vout_b[4] vout_b[5] vout_b[6] vout_b[7]
  IOVDD IOVSS vout_de vout_hs vout_vs
}
set pads_south {
  test_mode[0] test_mode[1] scan_en clk_core vout_r[7] vout_r[6] VDD VSS
  vout_r[5] vout_r[4] IOVDD IOVSS vout_r[3] vout_r[2] vout_r[1] vout_r[0]
}

# rst_n is asynchronous and bounded by set_max_delay alone, and clk_vout
# carries the forwarded clock, so neither has a port delay.
set unclocked_ports    {rst_n clk_vout}

# ============================================================================
# Macros
# ============================================================================

set line_sram_master   RM_IHPSG13_2P_1024x32_c2_bm_bist
set coef_sram_master   RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_channel       150.0
set sandwich_gap       60.0
set coef_gap           120.0
set macro_halo         20.0
set west_strip         80.0

# ============================================================================
# Routing layers
# ============================================================================

set signal_layers      Metal2-Metal5
set track_pitch_x      0.48
set track_pitch_y      0.42

# ============================================================================
# Placement and scan
# ============================================================================

set place_density      0.60
set scan_chains        8
set scan_balance       10

# Chain wiring, Manhattan between cell centers (um, and mm for the total)
set scan_head_distance 100
set scan_tail_distance 100
set scan_wire_total    120
set scan_hop_longest   1500

# First stages of the synchronizer wrappers, which no chain may end on
set sync_first_stages  {*.stage*}
