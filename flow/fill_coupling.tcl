# ============================================================================
# fill_coupling.tcl  --  slack and clock arrivals with fill capacitance added
# ============================================================================

# One mode and corner in each session, as in report_scene.tcl. The first pass
# reads the sign-off parasitics and lists the clock nets of the mode. The
# second reads the copy with the fill bound on every data net, then the copy
# with it on every clock net.
source flow/libraries.tcl
source flow/scenes.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set scene  ${mode}_$corner

read_db $::env(IN_DB)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ============================================================================
# Queries
# ============================================================================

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

proc endpoint_slack {name side} {
  set paths [find_timing_paths -to [endpoint $name] -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    error "no $side path to $name"
  }
  get_property [lindex $paths 0] slack
}

# Tab-separated lines, since pin names hold brackets
proc record {handle args} {
  puts $handle [join $args \t]
}

proc write_slack {handle} {
  record $handle worst max [worst_slack -max]
  record $handle worst min [worst_slack -min]
}

# Register and SRAM clock pins, and the source pins of generated clocks,
# which time the forwarded panel clock
proc clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend pins {*}[get_property $clock sources]
    }
  }
  return $pins
}

proc write_arrivals {handle} {
  foreach pin [clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" && $fall eq ""} continue
    record $handle clock [get_full_name $pin] $rise $fall [get_property $pin slew_max]
  }
}

set results [open $::env(OUT_DIR)/$::env(PASS)_$scene.txt w]

# ============================================================================
# Sign-off parasitics
# ============================================================================

if {$::env(PASS) eq "before"} {
  read_spef $::env(SPEF)
  write_slack $results

  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 4] {
      record $results endpoint $side [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  write_arrivals $results

  # Nets that carry a clock in this mode
  set clock_nets {}
  foreach pin [get_pins */*] {
    if {[llength [get_property $pin clocks]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict set clock_nets [get_full_name $net] 1
      }
    }
  }
  set handle [open $::env(OUT_DIR)/clock_nets_$scene.txt w]
  puts $handle [join [dict keys $clock_nets] \n]
  close $handle
}

# ============================================================================
# Fill bound on data nets, then on clock nets
# ============================================================================

if {$::env(PASS) eq "after"} {
  set before [open $::env(OUT_DIR)/before_$scene.txt]
  set endpoints {}
  foreach line [split [read $before] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "endpoint"} {
      lappend endpoints [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $before

  read_spef $::env(DATA_SPEF)
  write_slack $results
  foreach {side name} $endpoints {
    record $results endpoint $side $name [endpoint_slack $name $side]
  }

  # Arrival queries before a timing update crashed the timer, so update first
  read_spef $::env(CLOCK_SPEF)
  worst_slack -max
  write_arrivals $results
}

close $results
