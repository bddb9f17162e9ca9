# ============================================================================
# no_fill.tcl  --  wires that the metal fill keeps away from
# ============================================================================

# Clock nets carry the insertion that every port budget counts from, and
# fill beside them moves it, so their wires are written out for the no-fill
# layers of the GDS. The scan input wires had keep-outs too while the chain
# heads lay millimetres from their pads; with the heads beside the pads the
# fill moves those paths by hundredths of a nanosecond (fill coupling of
# run 15's layout, in the run 16 record), and they get none.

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

if {!$clock_nets} {
  error "no clock nets in $::env(IN_DB)"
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
puts "no_fill: $clock_nets clock nets, $segments segments"
