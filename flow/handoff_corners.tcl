# ============================================================================
# handoff_corners.tcl  --  corners and headers of the hand-off views
# ============================================================================

source flow/scenes.tcl

# Corner names as sign-off and the kit's libraries give them. Wire
# capacitance at the slow and fast corners is 12% above and below the
# extraction rules, the spread that sign-off applies.
set handoff_corners {
  slow  slow_1p08V_125C  1.12
  typ   typ_1p20V_25C    1.00
  fast  fast_1p32V_m40C  0.88
}

proc corner_name {corner} {
  global handoff_corners
  foreach {key name factor} $handoff_corners {
    if {$key eq $corner} {
      return $name
    }
  }
  error "no hand-off corner $corner"
}

proc capacitance_factor {corner} {
  global handoff_corners
  foreach {key name factor} $handoff_corners {
    if {$key eq $corner} {
      return $factor
    }
  }
  error "no hand-off corner $corner"
}

# The flow's own corners, and the typical one that only the hand-off needs
proc handoff_libraries {corner} {
  global platform kit
  if {$corner ne "typ"} {
    return [corner_libraries $corner]
  }
  list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
}

# ============================================================================
# View headers
# ============================================================================

# Commit, run and layout of the hand-off, one comment line each
proc stamp_lines {open {close ""}} {
  set handle [open $::env(STAMP)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  lmap line $lines {string trimright "$open $line $close"}
}

proc stamp_view {file open {close ""}} {
  set output [open $file.stamped w]
  puts $output [join [stamp_lines $open $close] "\n"]
  set input [open $file]
  fcopy $input $output
  close $input
  close $output
  file rename -force $file.stamped $file
}
