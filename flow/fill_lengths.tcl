# ============================================================================
# fill_lengths.tcl  --  routed length of every signal net, by layer
# ============================================================================

read_db $::env(IN_DB)

# Wider wires
# The fill bound per micron holds for wires of the layer's minimum width
# only, so a non-default rule that widens a signal layer stops the step.
set tech [ord::get_db_tech]
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer_rule getWidth] > [$layer getWidth]} {
      error "rule [$rule getName] widens [$layer getName] to [$layer_rule getWidth] (minimum [$layer getWidth])"
    }
  }
}

report_wire_length -net [get_nets *] -detailed_route -verbose -file $::env(OUT_DIR)/lengths.csv
