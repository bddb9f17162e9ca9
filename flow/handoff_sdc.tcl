# ============================================================================
# handoff_sdc.tcl  --  one mode's constraints as the timer reads them
# ============================================================================

source flow/libraries.tcl
source flow/handoff_corners.tcl

set mode $::env(MODE)

# Read as sign-off reads them: routed layout, propagated clocks, slow corner
read_db $::env(IN_DB)
foreach file [handoff_libraries slow] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

write_sdc -digits 4 $::env(VIEW_DIR)/admiral_$mode.sdc
stamp_view $::env(VIEW_DIR)/admiral_$mode.sdc #
