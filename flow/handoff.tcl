# ============================================================================
# handoff.tcl  --  abstract, netlist and parasitics of the routed chip
# ============================================================================

source flow/libraries.tcl
source flow/handoff_corners.tcl

read_db $::env(IN_DB)
set views $::env(VIEW_DIR)

# ============================================================================
# Abstract
# ============================================================================

# Each used layer is blocked over the whole die, so the abstract shows the
# outline and the bond pad pins only.
write_abstract_lef -bloat_occupied_layers $views/admiral.lef
stamp_view $views/admiral.lef #

# ============================================================================
# Netlist
# ============================================================================

# Cells without a signal pin (fill, corner, pad filler and bond pads) have no
# logic, so the netlists leave them out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals [lmap term [$master getMTerms] {
    expr {[$term getSigType] ni {POWER GROUND}}
  }]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
puts "cells left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical $views/admiral.v
stamp_view $views/admiral.v //

# The supply pads stay in the netlist with supplies, which joins them to
# their nets.
set unpowered [lmap name $physical {
  if {[[[ord::get_db] findMaster $name] getType] eq "PAD_POWER"} continue
  set name
}]
write_verilog -include_pwr_gnd -remove_cells $unpowered $views/admiral_pg.v
stamp_view $views/admiral_pg.v //

# ============================================================================
# Parasitics
# ============================================================================

# One extraction with the platform's rules gives the typical corner. The
# slow and fast corners take its capacitance scaled, as sign-off does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set extracted $::env(OUT_DIR)/extracted.spef
write_spef $extracted

# The header lines go after the *SPEF line, which readers expect first.
proc write_corner_spef {source target factor} {
  set input  [open $source]
  set output [open $target w]
  gets $input line
  if {![string match {\*SPEF *} $line]} {
    error "$source does not begin with *SPEF"
  }
  puts $output $line
  puts $output [join [stamp_lines //] "\n"]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
      puts $output [format "*C_UNIT %.4g %s" [expr {$value * $factor}] $unit]
      break
    }
    puts $output $line
  }
  if {[eof $input]} {
    error "$source has no C_UNIT line"
  }
  fcopy $input $output
  close $input
  close $output
}

foreach {corner name factor} $handoff_corners {
  write_corner_spef $extracted $views/admiral_$name.spef $factor
}
file delete $extracted
