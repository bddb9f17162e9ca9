# ============================================================================
# scan_stitch.tcl  --  eight scan chains stitched by placement
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_views 0
read_constraints

set block [ord::get_db_block]

proc pad_core_net {port} {
  global block
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isPad]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  error "no input pad on $port"
}

# The port that a net reaches through at most a few gates, such as the shift
# mux in front of an output pad
proc port_reached {net depth} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isPad]} {
      foreach pad_term [$inst getITerms] {
        if {[$pad_term getNet] ne "NULL" && [[$pad_term getMTerm] getSigType] eq "SIGNAL"} {
          foreach port [[$pad_term getNet] getBTerms] {
            return [$port getName]
          }
        }
      }
    }
    if {$depth > 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [port_reached [$out getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# ============================================================================
# Chain ends
# ============================================================================

# Scan outputs: the kept buffers of the scan ties, each found by the vout_r
# pad that its shift mux reaches
set scan_out [dict create]
foreach inst [$block getInsts] {
  if {![string match *scan_tie* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set port [port_reached [[$inst findITerm X] getNet] 8]
  if {[regexp {^vout_r\[(\d)\]$} $port -> chain]} {
    dict set scan_out $chain $inst
  }
}
if {[dict size $scan_out] != $scan_chains} {
  error "found [dict size $scan_out] scan outputs, not $scan_chains"
}

# ============================================================================
# Chain order
# ============================================================================

# Flops sorted top to bottom and cut into equal bands, one chain each; a
# chain snakes through its band in strips of 40 um, from the north-west.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]
set strip [expr {40 * [$block getDbUnitsPerMicron]}]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band  [lrange $flops $first $last]
  set top   [lindex $band 0 2]
  set keyed {}
  foreach flop $band {
    set row [expr {($top - [lindex $flop 2]) / $strip}]
    set x   [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list [lindex $flop 0] $row $x]
  }
  set ordered [lmap flop [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $flop 0}]

  # No chain ends on a synchronizer's first stage: its output feeds the
  # next stage alone
  set end [expr {[llength $ordered] - 1}]
  while {$end > 0 && [string match $sync_first_stages [[lindex $ordered $end] getName]]} {
    incr end -1
  }
  set ordered [concat [lrange $ordered 0 [expr {$end - 1}]] [lrange $ordered [expr {$end + 1}] end] [list [lindex $ordered $end]]]
  lappend chains $ordered
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  $q getNet
}

set report [open $::env(OUT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [pad_core_net "vin_r\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The chain's last output replaces the tie at the scan output buffer
  set buffer [dict get $scan_out $chain]
  $buffer setDoNotTouch 0
  set input  [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    $tie setDoNotTouch 0
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set names [lmap inst [lindex $chains $chain] {$inst getName}]
  puts $report "chain $chain length [llength $names] in vin_r\[$chain\] out [$buffer getName] first [lindex $names 0] last [lindex $names end]"
}
close $report

# With every scan input driven, no endpoint may stay unconstrained
check_constraints scan_stitch

save_stage scan_stitch
