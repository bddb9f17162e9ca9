# ============================================================================
# synth.tcl  --  gatesyn synthesis of the admiral top
# ============================================================================

# Words: output folder, then the SystemVerilog sources (package first)
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# ============================================================================
# Libraries: slow corner, cells first for the units, macros last
# ============================================================================

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, not from the library's wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Pads are placed by hand only. Scan flops come from the scan swap after the
# floorplan, delay cells from hold repair, and the plain clock gate has no
# test enable.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ============================================================================
# Design
# ============================================================================

read_rtl -top admiral {*}$sources

# Registers keep their names, values and polarity, so that the sign-off
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules, for the cell count by unit
set_keep_hierarchy -all -across

# Enables of four registers or more get the test-enabled gate; the scan swap
# ties its test enable to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

read_sdc constraints/flow.sdc

# Every pad stays, read or not, since the pad ring and the package have it
set_dont_touch [get_cells -hierarchical -filter {is_hierarchical == true && ref_name =~ pad_*}]

# ============================================================================
# Synthesis and results
# ============================================================================

synthesize

write_netlist -flat -paths $out_dir/admiral.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
