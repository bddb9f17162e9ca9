# ============================================================================
# timing_report.tcl  --  hand-off timing figures of one mode and corner
# ============================================================================

# One corner in each session, with the sign-off run's database and that
# corner's extracted parasitics, as sign-off loads them.
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)

foreach file [list $::env(RUN_DB) $::env(SPEF)] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(RUN_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

set facts [open $::env(OUT_DIR)/timing_${mode}_$corner.tsv w]

# Every record is one tab-separated line
proc emit {args} {
  puts $::facts [join $args \t]
}

# ============================================================================
# Path records
# ============================================================================

# The cells between the launching and the capturing pin, in path order. The
# path's pins begin at the clock port, so the clock network is passed over.
proc path_cells {path_end} {
  set start [get_property $path_end startpoint]
  set skip  {}
  foreach pin [list $start [$path_end pin]] {
    if {![$pin is_top_level_port]} {
      lappend skip [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set cells {}
  set last  ""
  set found [$start is_top_level_port]
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {!$found} {
      set found [expr {$name eq [lindex $skip 0]}]
      continue
    }
    if {$name eq $last || $name in $skip} continue
    set last $name
    lappend cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  join $cells " "
}

# Setup, hold, recovery or removal, or the exception or port delay that
# takes their place
proc path_kind {path_end} {
  if {[$path_end is_path_delay]} {
    return max_delay
  } elseif {[$path_end is_output_delay]} {
    return output
  }
  $path_end check_role
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  get_full_name $clock
}

proc emit_path {label rank path_end} {
  emit $label $rank [format %.4f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    [path_kind $path_end] [path_cells $path_end]
}

# Worst path of a query, or a record that there is none
proc emit_worst {label check args} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    emit $label none
    return
  }
  emit_path $label 1 [lindex $ends 0]
}

# ============================================================================
# Worst slack and worst paths
# ============================================================================

emit scene $mode $corner $::env(RUN_DB) $::env(SPEF)
emit slack setup [format %.4f [worst_slack -max]]
emit slack hold [format %.4f [worst_slack -min]]

# Outside shift scan_en is 0, so the scan data pins (SCD) are never sampled
# and their paths are left out of the functional worst paths. The scan
# inputs, from the vin_r pins into the chain heads, are recorded apart.
set functional [expr {$mode ne "shift"}]
foreach {check label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $check -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach path_end $ends {
    if {$functional && [string match */SCD [get_full_name [$path_end pin]]]} continue
    emit_path $label [incr rank] $path_end
    if {$rank == 5} break
  }
}

# ============================================================================
# Scan inputs
# ============================================================================

set scan_data [get_pins -quiet */SCD]
set vin_ports [get_ports {vin_r[*] vin_g[*] vin_b[*] vin_de vin_hs vin_vs}]
foreach {check label} {max scan_setup min scan_hold} {
  set ends {}
  if {[llength $scan_data]} {
    set ends [find_timing_paths -from $vin_ports -to $scan_data -path_delay $check -group_path_count 8 \
      -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    emit $label none
  }
  set rank 0
  foreach path_end [lrange $ends 0 7] {
    emit_path $label [incr rank] $path_end
  }
}

# ============================================================================
# Class loop
# ============================================================================

# The left and region registers feed the class, which comes back into them
# and drives the coefficient SRAM address pins in the same cycle.
set loop_clocks [get_pins u_core.u_class_decision.*/CLK]
set class_ends  [get_pins u_core.u_class_decision.left*/D]
set region_ends [get_pins {u_core.u_class_decision.region*/D u_core.u_class_decision.count*/D}]
set coef_macros [get_cells u_core.u_coef_memory.*.u_macro]
set coef_addr   [get_pins -of_objects $coef_macros -filter "name =~ A_ADDR*"]
set coef_clocks [get_pins -of_objects $coef_macros -filter "name == A_CLK"]

foreach {check label} {max setup min hold} {
  emit_worst loop_region_$label $check -from $loop_clocks -to $region_ends
  emit_worst loop_class_$label $check -from $loop_clocks -to $class_ends
  emit_worst loop_address_$label $check -from $loop_clocks -to $coef_addr
  emit_worst loop_coefficient_$label $check -from $coef_clocks
}

# ============================================================================
# Port timing
# ============================================================================

set vout_ports [get_ports {vout_r[*] vout_g[*] vout_b[*] vout_de vout_hs vout_vs}]
set port_groups [list \
  input_bus  -from [get_ports {vin_r[*] vin_g[*] vin_b[*] vin_de vin_hs vin_vs}] \
  output_bus -to   $vout_ports \
  spi_input  -from [get_ports {spi_cs_n spi_mosi}] \
  spi_output -to   [get_ports spi_miso]]

foreach {group side ports} $port_groups {
  emit_worst port_${group}_setup max $side $ports
  emit_worst port_${group}_hold min $side $ports
}

# ============================================================================
# Clock insertion over every register
# ============================================================================

# Rising arrival at each register's clock pin, from the clock's port. The
# derates are taken off first, so insertion and skew are nominal; every
# slack above is taken with them.
unset_timing_derate

proc emit_arrivals {label pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    emit clock $label [llength $pins] none
    return
  }
  set sorted [lsort -real -index 0 $arrivals]
  emit clock $label [llength $arrivals] [format %.4f [lindex $sorted 0 0]] [lindex $sorted 0 1] \
    [format %.4f [lindex $sorted end 0]] [lindex $sorted end 1]
}

# A register belongs to the clock that reaches it in this mode, so in shift
# every register is on clk_core
set register_clocks [all_registers -clock_pins]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pins {}
  foreach pin $register_clocks {
    if {$name in [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    emit_arrivals $name $pins
  }
}

# The forwarded clock at its pad against the registers that launch the
# output bus in this mode, found as the startpoints of its paths
if {[llength [get_clocks -quiet clk_vout]]} {
  set launch {}
  foreach path_end [find_timing_paths -to $vout_ports -path_delay max -group_path_count 1000 -endpoint_path_count 5] {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} {
      lappend launch [get_full_name [get_cells -of_objects $start]]
    }
  }
  emit_arrivals clk_vout_pad [get_pins [[port_pad clk_vout] getName]/c2p]
  emit_arrivals clk_vout_registers [lmap name [lsort -unique $launch] {sta::find_pin $name/CLK}]
}

close $facts
