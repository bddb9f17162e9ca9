# ============================================================================
# global_place.tcl  --  timing-driven global placement
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl
source flow/queries.tcl

read_db $::env(IN_DB)
read_views 0
read_constraints

set_routing_layers -signal $signal_layers

# The scan ties stay whole until the stitch reconnects their buffers
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *scan_tie* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ============================================================================
# Input capture registers
# ============================================================================

# Each capture register is held at the core edge in front of its pad while
# the rest is placed, so that the clk_vin branch of the capture registers
# runs along the input pads. Legalization later moves them onto sites.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set capture_registers {}
foreach port [get_ports vin_*] {
  set pad [port_pad [get_full_name $port]]
  set box [$pad getBBox]
  foreach register [loading_registers [[$pad findITerm p2c] getNet]] {
    set master [$register getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend capture_registers $register
  }
}
puts "[llength $capture_registers] input capture registers held at their pads"

# The vout_r output registers end the scan chains, whose last flop must lie
# beside the shift multiplexer at its pad, so they are held the same way
foreach port [get_ports vout_r*] {
  set pad [port_pad [get_full_name $port]]
  set box [$pad getBBox]
  foreach register [driving_registers [[$pad findITerm c2p] getNet] 1] {
    set master [$register getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend capture_registers $register
  }
}
puts "[llength $capture_registers] capture and vout_r output registers held at their pads"

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density

foreach register $capture_registers {
  $register setPlacementStatus PLACED
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage global_place
