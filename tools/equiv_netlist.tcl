# ============================================================================
# equiv_netlist.tcl  --  placed netlist for eqcheck, scan outputs cut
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

# Pad-ring cells without function
write_verilog -remove_cells [list bondpad_70x70] $::env(NETLIST)
