# ============================================================================
# handoff_model.tcl  --  Liberty timing model of the chip at one corner
# ============================================================================

source flow/libraries.tcl
source flow/handoff_corners.tcl

set corner $::env(CORNER)
set name   [corner_name $corner]
set views  $::env(VIEW_DIR)

# One corner in each session: with several loaded, every model gets the
# slow corner's clock-to-output delays.
read_db $::env(IN_DB)
foreach file [handoff_libraries $corner] {
  read_liberty $file
}
foreach library [get_libs *] {
  if {[regexp {_(slow|typ|fast)_} [get_name $library] -> named] && $named ne $corner} {
    error "the session for $name holds [get_name $library]"
  }
}
puts "libraries loaded: [lsort [lmap library [get_libs *] {get_name $library}]]"

# The model is written without the board's driving cell, which would be
# counted into every arc. The constraints as read also name the slow
# library for it, which is wrong at the other corners.
set source [open $::env(MODE_SDC)]
set model_sdc $::env(OUT_DIR)/model_$name.sdc
set target [open $model_sdc w]
set dropped 0
set foreign {}
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  if {![string match "#*" $line] && [regexp {_(slow|typ|fast)_1p\d+V} $line -> named] && $named ne $corner} {
    lappend foreign $line
  }
  puts $target $line
}
close $source
close $target
puts "driving cell lines left out of the model's constraints: $dropped"

# A command that names another corner's library would bring its delays in.
if {[llength $foreign]} {
  error "constraints for $name name another corner: [lindex $foreign 0]"
}

read_sdc $model_sdc
read_spef $views/admiral_$name.spef

write_timing_model -library_name admiral_$name -cell_name admiral $views/admiral_$name.lib
stamp_view $views/admiral_$name.lib /* */
