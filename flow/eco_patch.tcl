# ============================================================================
# eco_patch.tcl  --  functional ECO on the routed base layout
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(PATCH_TCL)

set report [open $::env(OUT_DIR)/eco_patch.txt w]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the base layout"
  }
  return $inst
}

# New names take the base layout's escapes, so that the DEF, the netlist and
# the parasitics name them alike
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# The cells as routed, to count what the change moves
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set area_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  }
}

set_routing_layers -signal $signal_layers -clock $signal_layers
remove_fillers
global_route -start_incremental

# ============================================================================
# Nets of the patch
# ============================================================================

# Cone inputs are nets of the base layout, found by the pin that drives them
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind owner pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $owner] getNet]
  } else {
    set net [[[find_inst $owner] findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "cone input $owner $pin has no net in the base layout"
  }
  dict set nets $name $net
}

proc patch_net {name} {
  global block nets
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block [escaped $name]]
    if {$net eq "NULL"} {
      error "net $name exists in the base layout"
    }
    dict set nets $name $net
  }
  dict get $nets $name
}

# ============================================================================
# New cells and registers
# ============================================================================

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [escaped $name]]
  if {$inst eq "NULL"} {
    error "cell $name exists in the base layout"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
}

# Registers become scan flops at once, as the scan swap makes them
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name pins references
  if {![dict exists $scan_twin $master_name]} {
    error "register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] [escaped $name]]
  if {$inst eq "NULL"} {
    error "register $name exists in the base layout"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  set clock_reference [find_inst [dict get $references CLK]]
  [$inst findITerm RESET_B] connect [[[find_inst [dict get $references RESET_B]] findITerm RESET_B] getNet]
  [$inst findITerm SCE] connect [[$clock_reference findITerm SCE] getNet]
  lappend added $inst
  lappend new_registers [list $inst $clock_reference]
}

# ============================================================================
# Changed registers and the logic that they leave
# ============================================================================

set old_nets {}
foreach register $eco_changed {
  lassign $register name pins
  set inst [find_inst $name]
  foreach {pin net} $pins {
    set term [$inst findITerm $pin]
    lappend old_nets [[$term getNet] getName]
    $term disconnect
    $term connect [patch_net $net]
  }
}

# Gates whose outputs no longer reach a load are removed, back to registers
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set removed_area 0
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [is_register $driver] || [[$driver getMaster] getType] ne "CORE"
      || [$driver isDoNotTouch] || [string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
    continue
  }
  set dead 1
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [has_loads [$term getNet]]} {
      set dead 0
    }
  }
  if {!$dead} continue
  set inputs {}
  set outputs {}
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$term isOutputSignal]} {
      lappend outputs $other
    } else {
      lappend inputs [$other getName]
    }
  }
  lappend removed [$driver getName]
  set master [$driver getMaster]
  set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight]}]
  odb::dbInst_destroy $driver
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      odb::dbNet_destroy $other
    }
  }
  lappend queue {*}$inputs
}
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  $name"
}

# ============================================================================
# Placement beside the registers the cells feed
# ============================================================================

# Each new cell goes to the mean of the other pins on its nets, in rounds,
# with the base cells fixed; nets of more than 40 pins are left out. The data
# pin of a changed or new register counts eight times, so that the gates
# that feed an output register sit beside it.
set movable [dict create]
foreach inst $added {
  dict set movable [$inst getName] 1
}
set position [dict create]
set fed [dict create]
foreach register $eco_changed {
  dict set fed [[find_inst [lindex $register 0]] getName] 1
}
foreach register $new_registers {
  dict set fed [[lindex $register 0] getName] 1
}
proc pin_mean {inst} {
  global movable position fed
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      set name [$owner getName]
      if {[dict exists $movable $name]} {
        if {![dict exists $position $name]} continue
        lassign [dict get $position $name] x y
      } else {
        lassign [center $owner] x y
      }
      set weight 1
      if {[dict exists $fed $name] && [[$other getMTerm] getName] eq "D"} {
        set weight 8
      }
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr count $weight
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set mean [pin_mean $inst]
    if {$mean ne ""} {
      dict set position [$inst getName] $mean
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clocks of the new registers
# ============================================================================

# A new register joins the nearest leaf of its reference register's tree
# that has room under the fanout limit of 8.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $movable [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  dict set leaves [$net getName] [list $net [clock_root $net]]
}

foreach entry $new_registers {
  lassign $entry inst reference
  set root [clock_root [[$reference findITerm CLK] getNet]]
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_root
    if {$leaf_root ne $root || [llength [$net getITerms]] >= 9} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf of [$reference getName]'s tree has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts $report "clock: [$inst getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# ============================================================================
# Legalization with the base cells held
# ============================================================================

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Scan chains
# ============================================================================

# Each new register goes between two neighbours of one chain, on the same
# clock, where it adds the least wire. Chain ends stay where they are, and no
# chain grows past the longest of the base, so the balance stays as it was.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {[[$driver getMaster] getType] ne "CORE"} {
      return ""
    }
    set net ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  return ""
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set owner [$driver getInst]
    set next [$owner findITerm A]
    if {$next eq "NULL"} {
      set next [$owner findITerm CLK]
    }
    if {$next eq "NULL" || [[$owner getMaster] getType] ne "CORE"} {
      return "[$owner getName]"
    }
    set net [$next getNet]
  }
  error "clock of [$inst getName] not traced"
}

set successor [dict create]
set has_source [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $movable [$inst getName]]} continue
  set source [scan_source $inst]
  if {$source ne ""} {
    dict set successor [$source getName] $inst
    dict set has_source [$inst getName] 1
  }
}
set chains {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $movable [$inst getName]]} continue
  if {[dict exists $has_source [$inst getName]]} continue
  set chain [list $inst]
  set name [$inst getName]
  while {[dict exists $successor $name]} {
    set next [dict get $successor $name]
    lappend chain $next
    set name [$next getName]
  }
  lappend chains $chain
}
if {[llength $chains] != $scan_chains} {
  error "found [llength $chains] scan chains, not $scan_chains"
}
set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts $report "scan chain lengths before: $lengths"
set longest [tcl::mathfunc::max {*}$lengths]

set source_of [dict create]
foreach entry $new_registers {
  lassign $entry inst reference
  set source [clock_source $inst]
  lassign [center $inst] x y
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $lengths $index] + 1 > $longest} continue
    set chain [lindex $chains $index]
    for {set hop 0} {$hop < [llength $chain] - 1} {incr hop} {
      set from [lindex $chain $hop]
      set to   [lindex $chain [expr {$hop + 1}]]
      foreach flop [list $from $to] {
        if {![dict exists $source_of [$flop getName]]} {
          dict set source_of [$flop getName] [clock_source $flop]
        }
      }
      if {[dict get $source_of [$from getName]] ne $source || [dict get $source_of [$to getName]] ne $source} continue
      lassign [center $from] ax ay
      lassign [center $to] bx by
      set extra [expr {abs($ax - $x) + abs($ay - $y) + abs($x - $bx) + abs($y - $by) - abs($ax - $bx) - abs($ay - $by)}]
      if {$best eq "" || $extra < [lindex $best 2]} {
        set best [list $index $hop $extra]
      }
    }
  }
  if {$best eq ""} {
    error "no scan hop on the clock of [$inst getName]"
  }
  lassign $best index hop extra
  set chain [lindex $chains $index]
  set to [lindex $chain [expr {$hop + 1}]]
  set scan_in [$to findITerm SCD]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $net
  $scan_in connect [[$inst findITerm Q] getNet]
  lset chains $index [linsert $chain [expr {$hop + 1}] $inst]
  lset lengths $index [expr {[lindex $lengths $index] + 1}]
  puts $report "scan: [$inst getName] in chain $index before [$to getName], [expr {$extra / 1000.0}] um more"
}
puts $report "scan chain lengths after: $lengths"

# ============================================================================
# Incremental routes
# ============================================================================

set changed_nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr moved
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area_after [expr {$area_after + [$master getWidth] * [$master getHeight]}]
  }
}
set um2 [expr {[$block getDbUnitsPerMicron] ** 2}]
puts $report "cells added: [llength $added] ([llength $new_registers] registers)"
puts $report "base cells moved: $moved"
puts $report "nets routed anew: [dict size $changed_nets]"
puts $report [format "cell area: %.1f um2 before, %.1f um2 after, %+.1f um2 (removed %.1f um2)" \
  [expr {$area_before / $um2}] [expr {$area_after / $um2}] [expr {($area_after - $area_before) / $um2}] [expr {$removed_area / $um2}]]
foreach inst $added {
  lassign [center $inst] x y
  puts $report [format "added: %s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report

global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $::env(OUT_DIR)/antenna.txt
write_db $::env(OUT_DIR)/patched.odb
write_def $::env(OUT_DIR)/patched.def
