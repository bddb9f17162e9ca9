# ============================================================================
# fill_coupling.tcl  --  slack of one scene without and with metal fill
# ============================================================================

# One mode and corner in each session, loaded as sign-off loads them. PASS
# before reads the sign-off parasitics, PASS after the extraction with fill,
# and also times the endpoints that the first pass listed.
source flow/libraries.tcl
source flow/scenes.tcl
source flow/settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set scene  ${mode}_$corner

foreach file [list $::env(IN_DB) $::env(SPEF)] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The parasitics name their own hierarchy divider, which sign-off switches
# to '|' when a flat name holds a slash
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# ============================================================================
# Records
# ============================================================================

# Tab-separated lines, since pin names hold brackets
proc record {handle args} {
  puts $handle [join $args \t]
}

proc endpoint {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  if {![llength $found]} {
    error "endpoint $name not found"
  }
  return $found
}

# Nets of a path from the launching clock's root on. Ports are passed over,
# since their nets are named by the pins inside.
proc path_nets {path_end} {
  set nets {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      set name [get_full_name $net]
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  return $nets
}

# Written under a temporary name, so that a session that stops leaves no results
set output $::env(OUT_DIR)/$::env(PASS)_$scene.txt
set results [open $output.new w]
record $results worst max [worst_slack -max]
record $results worst min [worst_slack -min]

# ============================================================================
# Worst endpoints and the nets of the worst paths
# ============================================================================

foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path in $scene"
  }
  foreach path_end [lrange $ends 0 4] {
    record $results endpoint $side [get_full_name [$path_end pin]] [get_property $path_end slack]
  }
  record $results path $side {*}[path_nets [lindex $ends 0]]
}

# ============================================================================
# Scan input paths
# ============================================================================

# The paths from the vin_r pins into the chain heads are recorded apart in
# both passes, since their wires decide whether the fill keeps away from
# them. Every chain has one, so a scene without eight of them stops.
set scan_data [get_pins -quiet */SCD]
set vin_ports [get_ports -quiet {vin_r[*]}]
foreach side {max min} {
  set ends {}
  if {[llength $scan_data] && [llength $vin_ports]} {
    set ends [find_timing_paths -from $vin_ports -to $scan_data -path_delay $side -group_path_count 8 \
      -endpoint_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] != $scan_chains} {
    error "[llength $ends] scan input $side paths in $scene, not $scan_chains"
  }
  foreach path_end $ends {
    record $results scan $side [get_full_name [$path_end pin]] [get_property $path_end slack]
  }
}

# ============================================================================
# Endpoints of the first pass
# ============================================================================

if {$::env(PASS) eq "after"} {
  set handle [open $::env(OUT_DIR)/before_$scene.txt]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "endpoint"} continue
    lassign $fields - side name
    set paths [find_timing_paths -to [endpoint $name] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      error "no $side path to $name"
    }
    record $results listed $side $name [get_property [lindex $paths 0] slack]
  }
  close $handle
}

close $results
file rename -force $output.new $output
