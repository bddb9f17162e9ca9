# ============================================================================
# fill_extract.tcl  --  parasitics of the sign-off database with metal fill
# ============================================================================

# The sign-off extraction again, on its own database, with the fill of the
# GDS added as shapes of the ground net when SHAPES names a file. Fill is
# drawn as grounded metal, which couples more than the floating fill of the
# mask, so the result errs on the high side.
foreach file [list $::env(IN_DB) $::env(SETTINGS)] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
set shapes [expr {[info exists ::env(SHAPES)] ? $::env(SHAPES) : ""}]
if {$shapes ne "" && ![file isfile $shapes]} {
  error "missing input $shapes"
}

# Extraction rules and cut resistances of the sign-off run
source $::env(SETTINGS)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

foreach {layer ohms} $cut_resistance {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "cut layer $layer not in the database"
  }
  $found setResistance $ohms
}

# ============================================================================
# Fill as special wiring of the ground net
# ============================================================================

if {$shapes ne ""} {
  set ground [$block findNet $::env(FILL_NET)]
  if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    error "no ground net $::env(FILL_NET)"
  }
  set swire [odb::dbSWire_create $ground ROUTED]

  set layers {}
  set handle [open $shapes]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[scan $line "%s %d %d %d %d%s" name x1 y1 x2 y2 rest] != 5 || $x1 >= $x2 || $y1 >= $y2} {
      error "$shapes line $number: not a layer and a rectangle: '$line'"
    }
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "$shapes line $number: $name is no routing layer"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
  }
  close $handle
  if {$number == 0} {
    error "$shapes holds no fill"
  }
  puts "added $number fill rectangles to [$ground getName]"
}

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF)
