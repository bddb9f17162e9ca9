# ============================================================================
# write_netlist.tcl  --  gate netlist of a layout database for simulation
# ============================================================================

read_db $::env(IN_DB)

# Bond pads have no function and no simulation model
write_verilog -remove_cells [list bondpad_70x70] $::env(NETLIST)
