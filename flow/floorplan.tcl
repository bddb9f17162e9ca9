# ============================================================================
# floorplan.tcl  --  die, pad ring, SRAM placement and power grid
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl
source $::env(SIZE_TCL)

read_views 1
read_verilog $::env(NETLIST)
link_design admiral
read_constraints
check_constraints floorplan

# ============================================================================
# Die and core
# ============================================================================

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Pad ring
# ============================================================================

# Supplies first, so that the pad ring's abutting supply pins join the
# chip's nets and the bond pads of the supply pads become their terminals
add_global_connection -net VDD   -power  -pin_pattern {^VDD$}
add_global_connection -net VSS   -ground -pin_pattern {^VSS$}
add_global_connection -net VDD   -power  -pin_pattern {^VDD!$}
add_global_connection -net VDD   -power  -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -ground -pin_pattern {^VSS!$}
add_global_connection -net VDD   -power  -pin_pattern {^vdd$}
add_global_connection -net VSS   -ground -pin_pattern {^vss$}
add_global_connection -net IOVDD -power  -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}
global_connect

make_fake_io_site -name pad_site    -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset [expr {$bondpad_size + $sealring_offset}]

# Supply pads in the order of their names, one list for each kind
set supply_pads [dict create]
foreach {kind master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort -dictionary $names]
}

# The pad cell on a signal port's net
proc pad_instance {entry} {
  global block supply_pads
  if {[dict exists $supply_pads $entry]} {
    set names [dict get $supply_pads $entry]
    dict set supply_pads $entry [lrange $names 1 end]
    return [lindex $names 0]
  }
  set port [$block findBTerm $entry]
  if {$port eq "NULL"} {
    error "pad order names $entry, which is no port of the design"
  }
  foreach term [[$port getNet] getITerms] {
    if {[[[$term getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
      return [[$term getInst] getName]
    }
  }
  error "no pad cell on port $entry"
}

set pad_names {}
foreach side {north east south west} row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  set names [lmap entry [set pads_$side] {pad_instance $entry}]
  place_pads -row $row {*}$names
  lappend pad_names {*}$names
}
dict for {kind left} $supply_pads {
  if {[llength $left]} {
    error "the pad order leaves out supply pads: $left"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads centred on each pad cell, outside its outer edge
place_bondpad -bond bondpad_70x70 -offset [list [expr {(80.0 - $bondpad_size) / 2}] [expr {-$bondpad_size}]] {*}$pad_names
remove_io_rows

# Signal port pins on Metal5
# The bond pads get their port pins on their top metal, above the top signal
# layer. Each signal pin is drawn again as the same box on the bond pad's
# Metal5 plate, which its vias join to the bump. Supply pins stay on top.
set port_layer [[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]]
set moved_pins 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  if {[llength $boxes] != 1} {
    error "port [$port getName] has [llength $boxes] pin shapes, one on its bond pad expected"
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $port_layer {*}[lindex $boxes 0]
  $pin setPlacementStatus FIRM
  incr moved_pins
}
puts "signal port pins on [$port_layer getName]: $moved_pins"

# ============================================================================
# SRAMs
# ============================================================================

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc macros_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# The line SRAMs in the order of their names, which carry the SRAM index:
# 2 * slot pair + pixel parity
set line_srams [macros_of $line_sram_master]
set coef_srams [macros_of $coef_sram_master]
if {[llength $line_srams] != 8 || [llength $coef_srams] != 2} {
  error "expected 8 line SRAMs and 2 coefficient SRAMs, found [llength $line_srams] and [llength $coef_srams]"
}

set line_master [[ord::get_db] findMaster $line_sram_master]
set line_width  [expr {[$line_master getWidth] / double($dbu)}]
set line_height [expr {[$line_master getHeight] / double($dbu)}]
set coef_master [[ord::get_db] findMaster $coef_sram_master]
set coef_width  [expr {[$coef_master getHeight] / double($dbu)}]
set coef_height [expr {[$coef_master getWidth] / double($dbu)}]

# Two sandwiches, even pixels below and odd above. In each, the lower row is
# mirrored so that both rows face the shared channel with their pins.
set column_gap   [expr {2 * $macro_halo}]
set stack_height [expr {4 * $line_height + 2 * $sram_channel + $sandwich_gap}]
set left         [snap [expr {$core_x0 + $west_strip}] 0.48]
set bottom       [snap [expr {($core_y0 + $core_y1 - $stack_height) / 2}] 3.78]
set right        [snap [expr {$left + $line_width + $column_gap}] 0.48]

foreach parity {0 1} {
  set base [expr {$bottom + $parity * (2 * $line_height + $sram_channel + $sandwich_gap)}]
  set lower_y [snap $base 3.78]
  set upper_y [snap [expr {$base + $line_height + $sram_channel}] 3.78]

  # Slot pairs 0 and 1 in the lower row, 2 and 3 in the upper row
  place_macro -macro_name [lindex $line_srams [expr {0 + $parity}]] -location [list $left  $lower_y] -orientation MX -exact
  place_macro -macro_name [lindex $line_srams [expr {2 + $parity}]] -location [list $right $lower_y] -orientation MX -exact
  place_macro -macro_name [lindex $line_srams [expr {4 + $parity}]] -location [list $left  $upper_y] -orientation R0 -exact
  place_macro -macro_name [lindex $line_srams [expr {6 + $parity}]] -location [list $right $upper_y] -orientation R0 -exact
}

# Coefficient SRAMs stand upright east of the line SRAMs, turned so that
# their pins face east, where the class decision and the filters sit.
set coef_x   [snap [expr {$right + $line_width + $coef_gap}] 0.48]
set coef_y0  [snap [expr {($core_y0 + $core_y1) / 2 - $coef_height - $coef_gap / 2}] 3.78]
set coef_y1  [snap [expr {($core_y0 + $core_y1 + $coef_gap) / 2}] 3.78]
place_macro -macro_name [lindex $coef_srams 0] -location [list $coef_x $coef_y0] -orientation R90 -exact
place_macro -macro_name [lindex $coef_srams 1] -location [list $coef_x $coef_y1] -orientation R90 -exact

foreach name [concat $line_srams $coef_srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Each macro inside the core, on the manufacturing grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach name [concat $line_srams $coef_srams] {
  set box [[$block findInst $name] getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach value $corners {
    if {$value % $grid} {
      error "macro $name is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach {other other_corners} $boxes {
    lassign $other_corners x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name $corners
}

# Halos: no rows within the keep-out of any macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Tracks
# ============================================================================

# Pitches on the cells' own grid (site width and a ninth of the row)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ============================================================================
# Power grid
# ============================================================================

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core: ring fed by the pads, TopMetal straps, Metal1 rails. Beside a
# TopMetal2 line wider than 5 um, over a run of more than 50 um, TopMetal2
# needs 5 um of space (the PDK's rule TM2.bR), so the two rings of 13 um
# stand 5 um apart.
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 13.0 -spacings 5.0 \
  -core_offsets 3.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 12.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Line SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name line_sram_grid -macro -cells $line_sram_master -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid line_sram_grid -layer Metal5 -width 2.4 -pitch 20.0 -offset 6.0
add_pdn_connect -grid line_sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid line_sram_grid -layers {Metal5 TopMetal1}

# Coefficient SRAMs lie turned, so their Metal4 pins run east to west:
# TopMetal1 straps cross them, joined through stacked vias.
define_pdn_grid -name coef_sram_grid -macro -cells $coef_sram_master -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid coef_sram_grid -layer TopMetal1 -width 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid coef_sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid coef_sram_grid -layers {TopMetal1 TopMetal2}

pdngen

# ============================================================================
# Supply pad joins
# ============================================================================

# pdngen joins the ring to the pad cells' rails only where a TopMetal2 strap
# can run straight out, so the north and south supply pads got no join and fed
# the ring through the pad rails. Every supply pad gets its own join here.
# VDD has the outer ring and a TopMetal2 pin on its pad, so it joins on
# TopMetal2. VSS has only lower rails on its pad: it joins on TopMetal1 across
# the VDD ring on the north and south, and on TopMetal2 with vias down to the
# rail on the east and west.
set tech       [ord::get_db_tech]
set die        [[$block getDieArea] xMax]
set join_gap    [expr {5 * $dbu}]
set join_margin [expr {2 * $dbu}]
set via_pitch   [expr {12 * $dbu}]
# TopMetal1 and TopMetal2 wider than 30 um need slits (the kit's extra rule
# Slt.c), so each join is drawn as strips of at most 28 um with the join gap
# between them
set join_strip  [expr {28 * $dbu}]

# A TopVia2 array of 10 x 10 um, 5 x 5 cuts
set top_via [odb::dbVia_create $block pad_join_via]
odb::dbBox_create $top_via [$tech findLayer TopMetal1] -5000 -5000 5000 5000
odb::dbBox_create $top_via [$tech findLayer TopMetal2] -5000 -5000 5000 5000
foreach column {-2 -1 0 1 2} {
  foreach row {-2 -1 0 1 2} {
    set x [expr {$column * 1960}]
    set y [expr {$row * 1960}]
    odb::dbBox_create $top_via [$tech findLayer TopVia2] [expr {$x - 450}] [expr {$y - 450}] [expr {$x + 450}] [expr {$y + 450}]
  }
}

# Boxes are given as depth from the die edge and position along it
proc side_box {side depth0 depth1 along0 along1} {
  global die
  switch $side {
    S { list $along0 $depth0 $along1 $depth1 }
    N { list $along0 [expr {$die - $depth1}] $along1 [expr {$die - $depth0}] }
    W { list $depth0 $along0 $depth1 $along1 }
    E { list [expr {$die - $depth1}] $along0 [expr {$die - $depth0}] $along1 }
  }
}

proc box_depth {side box} {
  global die
  lassign $box x0 y0 x1 y1
  switch $side {
    S { list $y0 $y1 }
    N { list [expr {$die - $y1}] [expr {$die - $y0}] }
    W { list $x0 $x1 }
    E { list [expr {$die - $x1}] [expr {$die - $x0}] }
  }
}

proc shape_boxes {net layer {shape {}}} {
  global block
  set boxes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$shape ne "" && [$box getWireShapeType] ne $shape} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The pin shape on one layer that lies deepest in the pad cell, in the
# cell's own coordinates, where y is the depth from its outer edge
proc core_side_pin {master pin layer} {
  set found {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      if {$found eq "" || [$shape yMin] > [lindex $found 1]} {
        set found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$found eq ""} {
    error "[$master getName] has no $pin pin on $layer"
  }
  return $found
}

# Vias already on the grid, so that a join's vias keep clear of pdngen's
# own joins and strap vias, whose cuts they would otherwise overlap
proc via_boxes {} {
  global block
  set boxes {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc via_row {wire side depth along0 along1} {
  global top_via via_pitch dbu
  set clearance [expr {2 * $dbu}]
  set existing [via_boxes]
  set count [expr {($along1 - $along0 - 10 * $dbu) / $via_pitch + 1}]
  set start [expr {($along0 + $along1 - ($count - 1) * $via_pitch) / 2}]
  set placed 0
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$start + $index * $via_pitch}]
    lassign [side_box $side $depth $depth $along $along] x y
    set x0 [expr {$x - 5 * $dbu - $clearance}]
    set y0 [expr {$y - 5 * $dbu - $clearance}]
    set x1 [expr {$x + 5 * $dbu + $clearance}]
    set y1 [expr {$y + 5 * $dbu + $clearance}]
    set free 1
    foreach box $existing {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
        set free 0
        break
      }
    }
    if {$free} {
      odb::dbSBox_create $wire $top_via $x $y STRIPE
      incr placed
    }
  }
  return $placed
}

set joins 0
set join_vias 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net  [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set box  [$inst getBBox]
  set edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set distances [list S [$box yMin] N [expr {$die - [$box yMax]}] W [$box xMin] E [expr {$die - [$box xMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side in {N S}} {
    set along0 [$box xMin]
    set along1 [$box xMax]
    set ring_layer TopMetal2
  } else {
    set along0 [$box yMin]
    set along1 [$box yMax]
    set ring_layer TopMetal1
  }
  set pad_edge [lindex [box_depth $side $edge] 0]

  # Ring side facing the pad
  set ring {}
  foreach ring_box [shape_boxes $net $ring_layer RING] {
    set depth [box_depth $side $ring_box]
    if {$ring eq "" || [lindex $depth 0] < [lindex $ring 0]} {
      set ring $depth
    }
  }
  if {$ring eq ""} {
    error "no $net ring on $ring_layer facing pad [$inst getName]"
  }
  lassign $ring ring0 ring1

  # Layer and start of the join, from the pad cell's pin nearest the core
  if {$net eq "VDD" || $side in {W E}} {
    set layer TopMetal2
  } else {
    set layer TopMetal1
  }
  set pin_layer [expr {$net eq "VDD" ? "TopMetal2" : "TopMetal1"}]
  lassign [core_side_pin [$inst getMaster] [string tolower $net] $pin_layer] pin_x0 pin_y0 pin_x1 pin_y1
  set start  [expr {$pad_edge + $pin_y0}]
  set middle [expr {$pad_edge + ($pin_y0 + $pin_y1) / 2}]
  set along0 [expr {$along0 + max($pin_x0, $join_margin)}]
  set along1 [expr {$along1 - max([[$inst getMaster] getWidth] - $pin_x1, $join_margin)}]

  # Pieces clear of the other net's straps and joins
  set pieces [list [list $along0 $along1]]
  foreach shape [shape_boxes $other $layer] {
    lassign [box_depth $side $shape] depth0 depth1
    if {$depth1 <= $start || $depth0 >= $ring1} continue
    if {$side in {N S}} {
      lassign $shape low - high
    } else {
      lassign $shape - low - high
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece piece0 piece1
      if {$high + $join_gap <= $piece0 || $low - $join_gap >= $piece1} {
        lappend kept $piece
        continue
      }
      if {$low - $join_gap - $piece0 >= $via_pitch} {
        lappend kept [list $piece0 [expr {$low - $join_gap}]]
      }
      if {$piece1 - $high - $join_gap >= $via_pitch} {
        lappend kept [list [expr {$high + $join_gap}] $piece1]
      }
    }
    set pieces $kept
  }
  if {![llength $pieces]} {
    error "no room for a join from pad [$inst getName] to its ring"
  }

  # Strips of at most join_strip wide, join_gap apart, on a 0.01 um grid.
  # A gap that would cut through one of pdngen's own straps on this layer
  # moves below it, so that the strap lies inside a strip and leaves no notch.
  set straps {}
  foreach shape [shape_boxes $net $layer STRIPE] {
    lassign [box_depth $side $shape] depth0 depth1
    if {$depth1 <= $start || $depth0 >= $ring0} continue
    if {$side in {N S}} {
      lassign $shape low - high
    } else {
      lassign $shape - low - high
    }
    lappend straps [list $low $high]
  }
  set strips {}
  foreach piece $pieces {
    lassign $piece piece0 piece1
    set length [expr {$piece1 - $piece0}]
    set count [expr {($length + $join_gap + $join_strip + $join_gap - 1) / ($join_strip + $join_gap)}]
    set width [expr {($length - ($count - 1) * $join_gap) / $count / 10 * 10}]
    set strip0 $piece0
    for {set index 1} {$index < $count} {incr index} {
      set gap0 [expr {$strip0 + $width}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach strap $straps {
          lassign $strap low high
          if {$low < $gap0 + $join_gap && $gap0 < $high} {
            set gap0 [expr {$low - $join_gap}]
            set moved 1
          }
        }
      }
      if {$gap0 - $strip0 < 10 * $dbu} {
        error "a join strip from pad [$inst getName] is under 10 um wide"
      }
      lappend strips [list $strip0 $gap0]
      set strip0 [expr {$gap0 + $join_gap}]
    }
    if {$piece1 - $strip0 < 10 * $dbu || $piece1 - $strip0 > $join_strip} {
      error "the last join strip from pad [$inst getName] is [expr {($piece1 - $strip0) / double($dbu)}] um wide"
    }
    lappend strips [list $strip0 $piece1]
  }
  set pieces $strips

  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach piece $pieces {
    lassign $piece piece0 piece1
    odb::dbSBox_create $wire [$tech findLayer $layer] {*}[side_box $side $start $ring1 $piece0 $piece1] STRIPE
    incr joins
    if {$layer ne $ring_layer} {
      incr join_vias [via_row $wire $side [expr {($ring0 + $ring1) / 2}] $piece0 $piece1]
    }
    if {$layer ne $pin_layer} {
      incr join_vias [via_row $wire $side $middle $piece0 $piece1]
    }
  }
}
puts "supply pad joins: $joins, with $join_vias via arrays"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage floorplan
