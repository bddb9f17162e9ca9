# ============================================================================
# scan_stitch.tcl  --  eight scan chains stitched in a given order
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

# Membership and order come from the placement, written beforehand to
# SCAN_ORDER as lines of chain number and flop name
set chains [lrepeat $scan_chains {}]
set listed [dict create]
set order_file [open $::env(SCAN_ORDER)]
while {[gets $order_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {![regexp {^(\d+) (\S+)$} $line -> chain name] || $chain >= $scan_chains} {
    error "scan order line not read: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    error "scan order names $name, which is no scan flop"
  }
  if {[dict exists $listed [$inst getName]]} {
    error "scan order names $name twice"
  }
  dict set listed [$inst getName] $chain
  lset chains $chain [concat [lindex $chains $chain] [list $inst]]
}
close $order_file

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
    error "scan order leaves out [$inst getName]"
  }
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
