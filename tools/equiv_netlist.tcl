# ============================================================================
# equiv_netlist.tcl  --  layout netlist for eqcheck, scan outputs cut
# ============================================================================

source flow/settings.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

# Scan outputs: each chain end goes back to a tie cell at its placeholder
# buffer, as in the RTL. vout_r then stays compared in every mode, while
# the chains themselves are left to the scan shift simulation. The database
# is not saved.
set cut 0
foreach inst [$block getInsts] {
  if {![string match *u_scan_tie*.u_buffer [$inst getName]]} continue
  # The layout keeps these buffers from the repairs; this copy may cut them
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  $input disconnect
  set tie [odb::dbInst_create $block $tie_master "[$inst getName]_equiv_tie"]
  set net [odb::dbNet_create $block "[$inst getName]_equiv_low"]
  [$tie findITerm L_LO] connect $net
  $input connect $net
  incr cut
}
if {$cut != $scan_chains} {
  error "found $cut scan output placeholders, not $scan_chains"
}

# Registers held low: the check holds inputs only, so each register named
# in HOLD_LOW gives way to a tie cell on its output. A name is the
# register's RTL name, without the suffix that synthesis adds.
set held_low [expr {[info exists ::env(HOLD_LOW)] ? $::env(HOLD_LOW) : ""}]
foreach register $held_low {
  set found {}
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [lindex [split [$inst getName] \$] 0]] eq $register
        && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] registers named $register, not 1"
  }

  set inst [lindex $found 0]
  set name [$inst getName]
  set output [[$inst findITerm Q] getNet]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ne "Q"} {
      error "register $name drives [[$term getMTerm] getName] as well as Q"
    }
  }
  odb::dbInst_destroy $inst
  set tie [odb::dbInst_create $block $tie_master "${name}_equiv_low"]
  [$tie findITerm L_LO] connect $output
  puts "held low: $name"
}

# Pad-ring cells without function
write_verilog -remove_cells [list bondpad_70x70] $::env(NETLIST)
