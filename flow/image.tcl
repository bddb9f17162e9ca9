# ============================================================================
# image.tcl  --  picture of a layout stage from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)

# Microns per pixel: 2.0 for the stage pictures, coarser for the README
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
} else {
  set resolution 2.0
}
save_image -resolution $resolution $::env(IMAGE)
