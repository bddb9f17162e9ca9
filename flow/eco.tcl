# ============================================================================
# eco.tcl  --  post-route repair on extracted parasitics
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl
source flow/scenes.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_scenes
set_repair_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics
# ============================================================================

# The timer takes the extraction through a SPEF file, for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/routed.spef
read_spef  $::env(OUT_DIR)/routed.spef

set report $::env(OUT_DIR)/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report
report_scene_slack $::env(OUT_DIR)/eco_slack_before.txt

# ============================================================================
# Repair
# ============================================================================

# The cells as routed, to find what the repair adds, resizes or moves
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Sign-off read 335 fF on a register output that this extraction put at
# 303 fF, against a limit of 300 fF, so the repair keeps 15 % of each
# capacitance limit in hand.
repair_design -cap_margin 15 -slew_margin 10

# Sign-off scales this extraction's capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one, and read a BIST compare 0.15 ns short where
# this session saw it met, so setup keeps 0.25 ns and hold 0.05 ns in hand.
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Incremental routes
# ============================================================================

# Wires of every net on a new, resized or moved cell are routed anew
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells added, resized or moved; [dict size $changed_nets] nets routed anew"

global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt

# Fill cells back ahead of detailed routing, so that the router sees them
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $::env(OUT_DIR)/antenna.txt
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF go out ahead of extraction, which drops the
# router's patches
save_stage eco
write_db  $::env(FINAL_DIR)/admiral.odb
write_def $::env(FINAL_DIR)/admiral.def

# ============================================================================
# Result
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco.spef
read_spef  $::env(OUT_DIR)/eco.spef

set report $::env(OUT_DIR)/eco_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report
report_scene_slack $::env(OUT_DIR)/eco_slack_after.txt
