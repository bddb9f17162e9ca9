# ============================================================================
# global_route.tcl  --  SRAM antenna diodes, global routes and repair
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl
source flow/scenes.tcl
source flow/queries.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_scenes
set_repair_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM antenna diodes
# ============================================================================

# The SRAM views carry no antenna values, so wires across an SRAM's edge can
# break the rule in the layout while the router's check passes. A diode goes
# beside each SRAM input on a driven net, and beside each gate that an SRAM
# output drives; tie cells' short nets are left out.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "sram_antenna_$diodes"]
  incr diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc tie_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tie_net $net]} continue
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# Global routes
# ============================================================================

# Reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which speed up
# the detailed router, overflowed by 7,400 tracks in the 40 um gap between
# the two SRAM columns and in the strip west of them, where every vertical
# route between the SRAM channels passes. With these smaller reserves the
# first route has no overflow.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

global_route -congestion_iterations 100 -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

# ============================================================================
# Timing repair on global routes
# ============================================================================

set_clock_uncertainty -hold 0.10 [sram_clock_pins]

estimate_parasitics -global_routing
report_scene_slack $::env(OUT_DIR)/global_route_slack_before.txt

# Detailed routes came out longer than the global ones: one register output
# reached 317 fF against its limit of 300, so the repair keeps a tenth of
# each capacitance limit in hand.
repair_design -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Hold buffers in the shift scenes can take setup slack from paths that
# the functional scenes share, so setup gets a second round
repair_timing -setup -setup_margin 0.0
detailed_placement

# The incremental update after the repair left ten tracks of overflow, so
# the repaired placement is routed again in full, which takes under half a
# minute and left three.
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_scene_slack $::env(OUT_DIR)/global_route_slack.txt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $::env(OUT_DIR)/antenna_global.txt
check_placement -verbose

save_stage global_route
