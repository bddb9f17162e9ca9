# ============================================================================
# libraries.tcl  --  views, constraints and checks of every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc read_views {read_lefs} {
  global platform kit

  if {$read_lefs} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
  }

  # Slow corner: the layout is timed where the targets hold
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
}

# Wire values of the platform, and the flow's own constraints
proc read_constraints {} {
  global platform
  read_sdc constraints/flow.sdc
  source $platform/setRC.tcl
}

# Each stage ends with a database and a DEF of its own
proc save_stage {name} {
  write_db  $::env(OUT_DIR)/$name.odb
  write_def $::env(OUT_DIR)/$name.def
}

# Constraint gaps stop the flow: unconstrained endpoints, unclocked
# registers, ports without delays, loops. The ports of unclocked_ports are
# passed over by name only.
proc check_constraints {name} {
  global unclocked_ports
  set report $::env(OUT_DIR)/$name.check_setup.txt
  check_setup -verbose > $report
  set gaps {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "Warning:*" $line]} {
      set heading $line
    } elseif {[string trim $line] ne "" && [string trim $line] ni $unclocked_ports} {
      lappend gaps "$heading [string trim $line]"
    }
  }
  close $handle
  if {[llength $gaps]} {
    error "constraint gaps after $name:\n[join $gaps \n]"
  }
}
