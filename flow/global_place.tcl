# ============================================================================
# global_place.tcl  --  timing-driven global placement
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_views 0
read_constraints

set_routing_layers -signal $signal_layers

# The scan ties stay whole until the stitch reconnects their buffers
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *scan_tie* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

global_placement -timing_driven -density $place_density

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage global_place
