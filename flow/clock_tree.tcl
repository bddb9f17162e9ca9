# ============================================================================
# clock_tree.tcl  --  clock trees, forwarded clock and timing repair
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl
source flow/scenes.tcl
source flow/queries.tcl

read_db $::env(IN_DB)
read_scenes
set_repair_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ============================================================================
# Test clock muxes
# ============================================================================

# The shift-mode input of each clock mux leaves clk_core while the trees are
# built. Otherwise the input and SPI domains are balanced against the core
# tree, and the input capture flops come over 2 ns late.
set shift_inputs {}
foreach {mux port} {u_core.u_clk_rst.u_vin_mux.u_cell clk_vin u_core.u_clk_rst.u_spi_mux.u_cell clk_spi} {
  set inst [$block findInst $mux]
  set term [$inst findITerm A1]
  lappend shift_inputs $term
  $term disconnect

  # Each mux goes beside the core side of its clock pad, on a site
  set pad_box [[port_pad $port] getBBox]
  set core    [$block getCoreArea]
  set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach term $shift_inputs {
  [$term getInst] setPlacementStatus FIRM
}

# The test-mode decode runs across the core to both muxes. It is a constant
# in every mode, so repair leaves it alone, but sign-off holds its slew to
# the library's limit: a strong buffer beside each driver takes the wires.
set select_loads [dict create]
foreach pin [get_pins {u_core.u_clk_rst.u_vin_mux.u_cell/S u_core.u_clk_rst.u_spi_mux.u_cell/S}] {
  dict lappend select_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $select_loads {
  set select_driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set driver_box    [[$block findInst [get_full_name [get_cells -of_objects $select_driver]]] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins \
    -location [list [expr {[$driver_box xMax] / double($dbu)}] [expr {[$driver_box yMin] / double($dbu)}]] \
    -buffer_name clock_mux_select -net_name clock_mux_select
}
set_dont_touch [get_cells clock_mux_select*]
detailed_placement

# ============================================================================
# Forwarded clock
# ============================================================================

# The clk_vout pad leaves the root net, so that the tree does not count it,
# and is driven from the output registers' leaf once the tree stands.
set forward_pad  [port_pad clk_vout]
set forward_term [$forward_pad findITerm c2p]
$forward_term disconnect

set output_registers [port_registers vout_*]

# ============================================================================
# Trees
# ============================================================================

# Liberty's fanout limit of 8 binds the clock nets too, so no cluster takes
# more than 8 sinks, and the skew bound keeps the tree from spending skew on
# data paths.
set cluster_size 8
set cluster_span 60.0
set max_skew     0.2
clock_tree_synthesis -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_span \
  -max_skew $max_skew

# ============================================================================
# Input clock
# ============================================================================

# A clock buffer whose output net lost its last load goes, and so on upward
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match clk* [$driver getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The input capture registers leave the domain's balanced tree for a tree
# of their own from a buffer beside the clk_vin mux. On the balanced tree
# they came 1.4 ns after the clock pad at the slow corner, and every input
# bit paid that back in hold delay.
set vin_mux  [$block findInst u_core.u_clk_rst.u_vin_mux.u_cell]
set vin_root [[$vin_mux findITerm X] getNet]
set capture_clocks {}
foreach register [port_registers vin_*] {
  set clock_term [$register findITerm CLK]
  set leaf [$clock_term getNet]
  $clock_term disconnect
  $clock_term connect $vin_root
  remove_unloaded $leaf
  lappend capture_clocks [sta::db_to_sta_pin $clock_term]
}
set mux_box [$vin_mux getBBox]
insert_buffer -buffer_cell sg13g2_buf_8 -net [$vin_root getName] -load_pins $capture_clocks \
  -location [list [expr {[$mux_box xMax] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]] \
  -buffer_name clk_vin_capture_root -net_name clk_vin_capture

# The buffer's net takes a number after the name given
set capture_net [[lindex $capture_clocks 0] net]
clock_tree_synthesis -clk_nets [get_full_name $capture_net] -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_span \
  -max_skew $max_skew
puts "[llength $capture_clocks] input capture registers on their own clk_vin branch"

# The tree's own buffer between the clock pad and the mux, which sit side
# by side, only adds delay
set mux_input [$vin_mux findITerm A0]
set pad_net   [[[port_pad clk_vin] findITerm p2c] getNet]
set between   [$mux_input getNet]
if {$between ne $pad_net && [llength [$between getITerms]] == 2} {
  $mux_input disconnect
  $mux_input connect $pad_net
  remove_unloaded $between
}
detailed_placement

# ============================================================================
# Shift clocks and forwarded clock
# ============================================================================

# The shift-mode clock joins the core clock at its root
set core_root [[[port_pad clk_core] findITerm p2c] getNet]
foreach term $shift_inputs {
  $term connect $core_root
}
repair_clock_nets

# The pad hangs on the output registers' leaf nearest to it that has room,
# behind a buffer of its own beside the pad, so that the leaf's registers do
# not see the pad's load and wire.
set pad_box [$forward_pad getBBox]
set pad_x   [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y   [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set forward_leaf ""
set nearest 1e18
foreach register $output_registers {
  set leaf [[$register findITerm CLK] getNet]
  if {[llength [$leaf getITerms]] >= $cluster_size + 1} continue
  set box [$register getBBox]
  set distance [expr {abs([$box xMin] - $pad_x) + abs([$box yMin] - $pad_y)}]
  if {$distance < $nearest} {
    set forward_leaf $leaf
    set nearest $distance
  }
}
if {$forward_leaf eq ""} {
  error "no output register leaf has room for the clk_vout pad"
}
$forward_term connect $forward_leaf

set core [$block getCoreArea]
set buffer_x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 20 * $dbu) / double($dbu)}]
set buffer_y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 20 * $dbu) / double($dbu)}]
insert_buffer -buffer_cell sg13g2_buf_8 -net [$forward_leaf getName] \
  -load_pins [list [$forward_pad getName]/c2p] -location [list $buffer_x $buffer_y] \
  -buffer_name clk_vout_buffer -net_name clk_vout_forward

# That leaf's wire runs to the buffer beside the pad, so its driver is a
# strong buffer that no repair may shrink: as sized by the tree, it gave the
# leaf's register a clock slew of 201 ps against 150.
set leaf_driver [[$forward_leaf getFirstOutput] getInst]
$leaf_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
set_dont_touch [get_cells [$leaf_driver getName]]
detailed_placement
puts "clk_vout pad from [$forward_leaf getName], [expr {$nearest / $dbu}] um from the pad"

report_cts -out_file $::env(OUT_DIR)/cts.txt

# ============================================================================
# Timing repair
# ============================================================================

# The repairs neither move nor resize the clock muxes
foreach name {u_core.u_clk_rst.u_vin_mux.u_cell u_core.u_clk_rst.u_spi_mux.u_cell} {
  [$block findInst $name] setDoNotTouch 1
}

# Port budgets follow the built tree, so every mode is read again
set ::clock_tree_built 1
read_scene_constraints

# ============================================================================
# Capture branch delay
# ============================================================================

# Sign-off holds registers on port paths to within 0.5 ns of the mean clock
# arrival of their domain. The capture branch is far shorter than the FIFO's
# tree, which runs through the entry clock gates, so buffers go in at the
# branch's root until clk_vin spreads over at most 0.45 ns in the flow mode at
# the slow corner, derates included.
set capture_spread 0.45
set capture_delays 0

# Earliest and latest clk_vin arrival, and the earliest register
proc clk_vin_latency {} {
  set file $::env(OUT_DIR)/clk_vin_latency.txt
  report_clock_latency -clock clk_vin -scenes flow_slow -digits 3 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set earliest ""
  foreach line $lines {
    if {$earliest eq "" && [regexp {^\s*([0-9.]+)\s+network latency (\S+)$} $line -> time pin]} {
      set earliest $pin
    }
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+) latency$} $line -> low high]} {
      return [list $low $high $earliest]
    }
  }
  error "no clk_vin latency in $file"
}

estimate_parasitics -placement
set capture_root [lindex [get_cells clk_vin_capture_root*] 0]
set chain_head   [get_pins [get_full_name $capture_root]/A]
lassign [clk_vin_latency] low high earliest
puts [format "clk_vin arrivals %.3f to %.3f ns, earliest at %s" $low $high $earliest]
while {$high - $low > $capture_spread && [string match u_core.u_vin_capture.* $earliest]} {
  if {$capture_delays == 12} {
    error "capture branch still [expr {$high - $low}] ns ahead after $capture_delays delay buffers"
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $chain_head]] \
    -load_pins [list $chain_head] \
    -location [list [expr {[$mux_box xMax] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]] \
    -buffer_name clk_vin_capture_delay -net_name clk_vin_capture_delay
  incr capture_delays
  set driver     [get_pins -of_objects [get_nets -of_objects $chain_head] -filter "direction == output"]
  set chain_head [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  estimate_parasitics -placement
  lassign [clk_vin_latency] low high earliest
}
detailed_placement
puts [format "%d delay buffers at the capture root: clk_vin arrivals %.3f to %.3f ns, earliest at %s" \
  $capture_delays $low $high $earliest]

# Hold into the SRAMs needs 0.1 ns of margin, 0.05 ns more than the
# registers get: the uncertainty at their clock pins adds it while the
# repair runs.
set_clock_uncertainty -hold 0.10 [sram_clock_pins]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# ============================================================================
# Slack by scene
# ============================================================================

estimate_parasitics -placement
report_scene_slack $::env(OUT_DIR)/clock_tree_slack.txt

save_stage clock_tree
