# ============================================================================
# report_sram_hold.tcl  --  hold slack at the SRAM inputs
# ============================================================================

source flow/libraries.tcl

read_db $::env(IN_DB)
read_views 0
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Input pins of every SRAM macro
set pins {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    lappend pins $pin
  }
}

# Worst hold slack by pin kind
set worst_address 1e9
set worst_data    1e9
set negative      0
set timed         0
foreach pin $pins {
  set path [find_timing_paths -path_delay min -to $pin]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  incr timed
  if {$slack < 0} {
    incr negative
  }
  set name [get_full_name $pin]
  if {[string match *ADDR* $name] && $slack < $worst_address} {
    set worst_address $slack
  }
  if {[string match *DIN* $name] && $slack < $worst_data} {
    set worst_data $slack
  }
}

set report [open $::env(OUT_DIR)/sram_hold_$::env(MODE).txt w]
puts $report "mode $::env(MODE), slow corner, placed, ideal clocks"
puts $report "SRAM input pins timed   $timed"
puts $report "negative hold slack     $negative"
puts $report "worst address pin       [format %.3f $worst_address] ns"
puts $report "worst data pin          [format %.3f $worst_data] ns"
close $report
