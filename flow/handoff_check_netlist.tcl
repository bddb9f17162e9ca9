# ============================================================================
# handoff_check_netlist.tcl  --  reads netlist, constraints and parasitics back
# ============================================================================

source flow/libraries.tcl
source flow/handoff_corners.tcl

set views $::env(VIEW_DIR)

# ============================================================================
# Netlist
# ============================================================================

read_views 1
read_verilog $views/admiral.v
link_design admiral
puts [format "netlist   %-28s %6d cells, %3d ports" admiral.v [llength [get_cells *]] [llength [get_ports *]]]

# ============================================================================
# Constraints of each mode
# ============================================================================

foreach mode {func shift bist} {
  read_sdc -mode $mode $views/admiral_$mode.sdc
  puts [format "sdc       %-28s %3d clocks" admiral_$mode.sdc [llength [all_clocks]]]
}

# ============================================================================
# Parasitics of each corner
# ============================================================================

# Every driver with a load must be annotated. A pad output that nothing
# reads (vin_hs) has no wire and stays unannotated.
proc loaded {driver} {
  set net [get_nets -of_objects [get_pins $driver]]
  expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

foreach {corner name factor} $handoff_corners {
  read_spef $views/admiral_$name.spef
  set report $::env(OUT_DIR)/annotation_$name.txt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  if {![llength [lsearch -all -regexp $lines {^Found \d+ unannotated drivers}]]} {
    error "no annotation count in $report"
  }
  set missing {}
  set unloaded {}
  foreach line $lines {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} continue
    if {[loaded $driver]} {
      lappend missing $driver
    } else {
      lappend unloaded $driver
    }
  }
  if {[llength $missing]} {
    error "admiral_$name.spef leaves [llength $missing] loaded drivers unannotated: [lrange $missing 0 9]"
  }
  puts [format "spef      %-28s every loaded driver annotated, %d without load" admiral_$name.spef [llength $unloaded]]
}
