# ============================================================================
# handoff_check_abstract.tcl  --  reads the abstract and timing models back
# ============================================================================

source flow/libraries.tcl
source flow/handoff_corners.tcl

set views $::env(VIEW_DIR)

# ============================================================================
# Abstract
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/admiral.lef

set master [[ord::get_db] findMaster admiral]
if {$master eq "NULL"} {
  error "admiral.lef holds no macro admiral"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}
set lef_pins [lsort $lef_pins]
puts [format "abstract  %-28s %8.1f x %8.1f um  %3d signal pins" admiral.lef \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef_pins]]

# ============================================================================
# Timing models
# ============================================================================

# Each model must hold exactly the abstract's signal pins
foreach {corner name factor} $handoff_corners {
  read_liberty $views/admiral_$name.lib
  set cell [get_lib_cells admiral_$name/admiral]
  if {$cell eq ""} {
    error "admiral_$name.lib holds no cell admiral"
  }
  set names [lmap pin [get_lib_pins admiral_$name/admiral/*] {get_property $pin name}]

  # The bus names stand beside their bits
  set lib_pins [lsort [lmap pin $names {
    if {[lsearch -glob $names "$pin\\\[*"] >= 0} continue
    set pin
  }]]
  if {$lib_pins ne $lef_pins} {
    error "admiral_$name.lib pins differ from the abstract's: [llength $lib_pins] against [llength $lef_pins]"
  }
  puts [format "liberty   %-28s %3d pins, as the abstract" admiral_$name.lib [llength $lib_pins]]
}
