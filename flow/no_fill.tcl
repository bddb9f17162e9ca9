# ============================================================================
# no_fill.tcl  --  wires that the metal fill keeps away from
# ============================================================================

# Clock nets carry the insertion that every port budget counts from, and the
# scan input nets from the vin_r pads have a narrow window between setup in
# func and hold in shift. Fill next to either moves that timing, so their
# wires are written out for the no-fill layers of the GDS.
source flow/settings.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Nets
# ============================================================================

set selected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set selected [$net getName] clock
  }
}
set clock_nets [dict size $selected]

proc single_input {inst} {
  set inputs [lmap term [$inst getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}
  }]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Back from every scan data pin through buffers, inverters and delay cells;
# a walk that ends at an input pad is a scan input path
set scan_paths 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[$source isPad]} {
      foreach path_net $path {
        dict set selected [$path_net getName] scan_input
      }
      incr scan_paths
      break
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
    set input [single_input $source]
    if {$input eq ""} break
    set net [$input getNet]
  }
}
if {$scan_paths != $scan_chains} {
  error "found $scan_paths scan input paths, not $scan_chains"
}

# ============================================================================
# Wire segments
# ============================================================================

set output [open $::env(OUT_FILE).new w]
set segments 0
dict for {name kind} $selected {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    puts $output [format "%s %s %.3f %.3f %.3f %.3f" $kind [[$shape getTechLayer] getName] \
      [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
      [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
    incr segments
  }
}
close $output
if {!$segments} {
  error "no wire segments on the selected nets"
}
file rename -force $::env(OUT_FILE).new $::env(OUT_FILE)
puts "no_fill: $clock_nets clock nets, [expr {[dict size $selected] - $clock_nets}] scan input nets on $scan_paths paths, $segments segments"
