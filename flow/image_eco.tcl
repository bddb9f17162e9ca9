# ============================================================================
# image_eco.tcl  --  picture of the release 1.3 ECO cells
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

# Cells only: new gates in the first colour, new registers in the second,
# the output registers that they feed in the third
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "eco_1_3.*" -highlight 0
select -type Inst -name "u_core.u_timing_gen.dither*" -highlight 1
select -type Inst -name "u_core.u_timing_gen.frame_delay*" -highlight 1
select -type Inst -name "u_core.u_reg_file.out_6bit*" -highlight 1
select -type Inst -name "u_core.u_timing_gen.vout_*" -highlight 2

save_image -area {1300 250 2800 2250} -resolution 1.6 $::env(IMAGE)
exit
