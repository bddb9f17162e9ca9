# ============================================================================
# report_input_bus.tcl  --  input bus slack, hold delay and clk_vin insertion
# ============================================================================

source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)

read_db $::env(IN_DB)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl

# The timing report of the same scene has written its extraction already
read_spef $::env(SPEF)

set report [open $::env(OUT_DIR)/input_bus_${mode}_$corner.txt w]
puts $report "mode $mode corner $corner parasitics [file tail $::env(SPEF)]"

# ============================================================================
# Slack and hold delay of each input bit
# ============================================================================

# The repeaters between a pad and its capture register, each with its delay
# on the hold path. Walking back from the register, an inverter flips the edge.
proc hold_cells {path} {
  set pins [$path pins]
  set edge [expr {abs([get_property [lindex $pins 0] arrival_min_rise] - [$path arrival] * 1e9) < 1e-4 ? "rise" : "fall"}]
  set cells {}
  foreach {output input} [lrange $pins 1 end-3] {
    set master [[[sta::sta_to_db_pin $input] getInst] getMaster]
    set input_edge $edge
    if {[string match sg13g2_inv_* [$master getName]]} {
      set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set delay [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$input_edge]}]
    set cells [linsert $cells 0 [list [$master getName] $delay]]
    set edge $input_edge
  }
  return $cells
}

puts $report ""
puts $report [format "%-10s %-32s %9s %9s %9s  %s" port "capture register" "setup ns" "hold ns" "delay ns" "cells between pad and register (ns)"]
set total_cells 0
set total_delay 0.0
set worst_setup 1e9
set worst_hold  1e9
set capture_registers {}
foreach port [lsort -dictionary [lmap object [get_ports vin_*] {get_full_name $object}]] {
  set registers [loading_registers [[[port_pad $port] findITerm p2c] getNet]]
  if {![llength $registers]} {
    puts $report [format "%-10s no capture register" $port]
    continue
  }
  foreach register $registers {
    lappend capture_registers $register
    set data_pin   [sta::db_to_sta_pin [$register findITerm D]]
    set setup_path [lindex [find_timing_paths -from [get_ports $port] -to $data_pin -path_delay max] 0]
    set hold_path  [lindex [find_timing_paths -from [get_ports $port] -to $data_pin -path_delay min] 0]
    set setup [expr {[$setup_path slack] * 1e9}]
    set hold  [expr {[$hold_path slack] * 1e9}]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]

    set delay 0.0
    set listed {}
    set cells [hold_cells [$hold_path path]]
    foreach cell $cells {
      lassign $cell master cell_delay
      lappend listed [format "%s %.3f" $master $cell_delay]
      set delay [expr {$delay + $cell_delay}]
    }
    incr total_cells [llength $cells]
    set total_delay [expr {$total_delay + $delay}]
    puts $report [format "%-10s %-32s %9.3f %9.3f %9.3f  %s" $port [regsub {^u_core\.} [$register getName] ""] \
      $setup $hold $delay [join $listed ", "]]
  }
}
puts $report ""
puts $report [format "%-34s %9.3f ns" "worst input setup slack" $worst_setup]
puts $report [format "%-34s %9.3f ns" "worst input hold slack" $worst_hold]
puts $report [format "%-34s %9d" "cells between pads and registers" $total_cells]
puts $report [format "%-34s %9.3f ns" "their delay, summed over the bus" $total_delay]

# ============================================================================
# clk_vin insertion, pad and tree
# ============================================================================

# Late rising arrival, counted from the edge at the clk_vin port
proc arrival_range {label pins pad} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set sorted   [lsort -real $arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  format "%-26s %4d pins  insertion %6.3f to %6.3f (mean %6.3f)  tree %6.3f to %6.3f ns" $label [llength $arrivals] \
    [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted 0] - $pad}] [expr {[lindex $sorted end] - $pad}]
}

set pad_pin   [get_pins [[port_pad clk_vin] getName]/p2c]
set pad_delay [get_property $pad_pin arrival_max_rise]
set capture_pins [lmap inst [lsort -unique $capture_registers] {sta::db_to_sta_pin [$inst findITerm CLK]}]
set domain_pins  [all_registers -clock clk_vin -edge_triggered -clock_pins]

puts $report ""
puts $report [format "%-26s %6.3f ns" "clk_vin pad, port to p2c" $pad_delay]
puts $report [arrival_range "input capture registers" $capture_pins $pad_delay]
puts $report [arrival_range "every clk_vin register" $domain_pins $pad_delay]
close $report
