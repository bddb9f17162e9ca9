# ============================================================================
# report_scene.tcl  --  timing and clock arrivals of one mode and corner
# ============================================================================

# One mode and one corner in each session, as sign-off reads them: with
# several loaded, a forwarded clock's latency mixes the corners.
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

switch $::env(PARASITICS) {
  placement  { estimate_parasitics -placement }
  global     { estimate_parasitics -global_routing }
  extraction {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT_DIR)/${mode}_$corner.spef
    read_spef $::env(OUT_DIR)/${mode}_$corner.spef
  }
}

set report [open $::env(OUT_DIR)/timing_${mode}_$corner.txt w]
puts $report "mode $mode corner $corner parasitics $::env(PARASITICS)"

# ============================================================================
# Slack
# ============================================================================

puts $report [format "%-22s %10.3f ns" "setup worst slack" [worst_slack -max]]
puts $report [format "%-22s %10.3f ns" "setup total negative" [total_negative_slack -max]]
puts $report [format "%-22s %10.3f ns" "hold worst slack" [worst_slack -min]]
puts $report [format "%-22s %10.3f ns" "hold total negative" [total_negative_slack -min]]

# ============================================================================
# Clock arrivals at port registers and SRAMs
# ============================================================================

proc arrival_summary {label pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return [format "%-22s %5d pins, no clock arrival" $label [llength $pins]]
  }
  set sorted [lsort -real $arrivals]
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  format "%-22s %5d pins  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" $label [llength $arrivals] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# The database escapes brackets in its names, which the timer's names do not
# hold, as in sram_clock_pins
proc clock_pins {registers} {
  get_pins [lmap inst $registers {string cat [string map {\\ {}} [$inst getName]] /CLK}]
}

puts $report ""
puts $report "Clock arrival at the clock pins (late, rising)"
puts $report [arrival_summary "input capture" [clock_pins [port_registers vin_*]]]
puts $report [arrival_summary "output launch" [clock_pins [port_registers vout_*]]]
puts $report [arrival_summary "spi ports" [clock_pins [port_registers spi_*]]]
puts $report [arrival_summary "sram clock pins" [sram_clock_pins]]
puts $report [arrival_summary "clk_vout pad input" [get_pins [[port_pad clk_vout] getName]/c2p]]
puts $report [arrival_summary "all registers" [all_registers -clock_pins]]
close $report

report_clock_latency -digits 3 >> $::env(OUT_DIR)/timing_${mode}_$corner.txt

# ============================================================================
# Limits and paths
# ============================================================================

set paths $::env(OUT_DIR)/timing_${mode}_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $paths
report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $paths
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $paths
report_checks -path_delay max -digits 3 -fields {fanout capacitance slew} >> $paths
report_checks -path_delay min -digits 3 >> $paths

# ============================================================================
# Capture from the input FIFO
# ============================================================================

# The FIFO entries are written on clk_vin and read on clk_core. In shift mode
# both clocks come from the test clock, so these capture paths are timed there.
set fifo_clock_pins [get_pins u_core.u_vin_fifo.gen_entry*entry_value*/CLK]
set handle [open $paths a]
puts $handle "\nPaths from the input FIFO entries ([llength $fifo_clock_pins] clock pins)"
close $handle
report_checks -from $fifo_clock_pins -path_delay max -digits 3 >> $paths
report_checks -from $fifo_clock_pins -path_delay min -digits 3 >> $paths
