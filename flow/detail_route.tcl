# ============================================================================
# detail_route.tcl  --  fill cells, detailed routes and the final DEF
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl
source flow/scenes.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $signal_layers -clock $signal_layers

# ============================================================================
# Fill cells
# ============================================================================

# Plain fill only: the decap cells break rule M1.b beside some neighbours.
# Placed ahead of detailed routing, so that the router sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ============================================================================
# Detailed routes
# ============================================================================

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $::env(OUT_DIR)/antenna.txt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage route
