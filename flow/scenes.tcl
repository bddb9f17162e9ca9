# ============================================================================
# scenes.tcl  --  modes and corners of the stages after placement
# ============================================================================

# Every mode at the slow and the fast corner. The flow mode stands for the
# functional one with scan_en free; shift puts every domain on clk_core, and
# bist turns the BIST flags out onto vout_de and vout_hs.
set scene_modes   {flow shift bist}
set scene_corners {slow fast}

proc corner_libraries {corner} {
  global platform kit
  switch $corner {
    slow {
      list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
      list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
  }
}

proc read_scene_libraries {} {
  global scene_corners
  foreach corner $scene_corners {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
}

# The mode files set ::mode, and each is read into a mode of its own name
proc read_scene_constraints {} {
  global scene_modes
  foreach mode $scene_modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
}

proc read_scenes {} {
  global platform scene_modes scene_corners
  read_scene_libraries
  read_scene_constraints
  foreach mode $scene_modes {
    foreach corner $scene_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  source $platform/setRC.tcl
}

# Pads, latches, fill, decap and antenna cells are placed by hand only;
# delay cells stay free for hold repair.
proc set_repair_cells {} {
  # The scan outputs' kept buffers name the chain ends that the equivalence
  # check holds at 0, so no repair may remove them
  set_dont_touch [get_cells u_scan_tie*]

  set_dont_use {
    sg13g2_IOPad*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_ebufn_*
    sg13g2_einvn_*
  }
}

# Worst and total slack of every scene, in a table
proc report_scene_slack {file} {
  set report [open $file w]
  puts $report [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $report
}
