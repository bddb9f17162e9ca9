# ============================================================================
# grid_report.tcl  --  supply wires and vias of a routed database
# ============================================================================

if {![file isfile $::env(RUN_DB)]} {
  error "missing input $::env(RUN_DB)"
}
read_db $::env(RUN_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set shapes [open $::env(OUT_DIR)/grid_shapes.tsv w]

proc um {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ============================================================================
# Outline and macros
# ============================================================================

puts $shapes [join [list die {*}[box_um [$block getDieArea]]] \t]
puts $shapes [join [list core {*}[box_um [$block getCoreArea]]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $shapes [join [list macro [$inst getName] [[$inst getMaster] getName] {*}[box_um [$inst getBBox]]] \t]
  }
}

# ============================================================================
# Special wires and vias of the core supplies
# ============================================================================

# A via records its two metal layers and, for a generated via, its cut array
proc via_record {net box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  set cuts 1x1
  if {[$via hasParams]} {
    set params [$via getViaParams]
    set cuts [$params getNumCutRows]x[$params getNumCutCols]
  }
  list via $net [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {$name ni {VDD VSS}} continue
  puts $shapes [join [list net $name [$net getSigType]] \t]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        puts $shapes [join [via_record $name $box] \t]
      } else {
        puts $shapes [join [list wire $name [[$box getTechLayer] getName] [$box getWireShapeType] {*}[box_um $box]] \t]
      }
    }
  }
}

close $shapes
