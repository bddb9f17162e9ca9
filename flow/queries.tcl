# ============================================================================
# queries.tcl  --  pads, port registers and SRAM pins by query
# ============================================================================

# The pad cell on a port's net
proc port_pad {port} {
  set block [ord::get_db_block]
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isPad]} {
      return [$term getInst]
    }
  }
  error "no pad cell on port $port"
}

# Cells that pass a signal on: buffers, delay cells and inverters, which
# repair puts in pairs
proc is_repeater {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]
        || [string match sg13g2_inv_* [[$inst getMaster] getName]]}
}

# The registers that drive a net through repeaters and at most a few other
# gates, such as the test muxes in front of the output pads
proc driving_registers {net gates} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
      continue
    }
    set left [expr {[is_repeater $inst] ? $gates : $gates - 1}]
    if {$left < 0} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[driving_registers [$input getNet] $left]
      }
    }
  }
  lsort -unique $found
}

# The registers whose data or reset pins a net reaches through repeaters
proc loading_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$term getMTerm] getName] in {D RESET_B}} {
        lappend found $inst
      }
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loading_registers [$output getNet]]
        }
      }
    }
  }
  lsort -unique $found
}

# Registers on port paths: capture behind input pads, launch before output
# pads, by the group of ports they serve
proc port_registers {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set pad [port_pad [get_full_name $port]]
    if {[get_property $port direction] eq "input"} {
      lappend found {*}[loading_registers [[$pad findITerm p2c] getNet]]
    } else {
      lappend found {*}[driving_registers [[$pad findITerm c2p] getNet] 1]
    }
  }
  lsort -unique $found
}

# Clock pins of the SRAMs, functional and BIST, both ports of the line
# SRAMs included. The database escapes the brackets of g_sram[N] in its
# names, which the timer's names do not hold, so the escapes are dropped.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach term [$inst getITerms] {
      if {[string match *CLK [[$term getMTerm] getName]]} {
        lappend pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]
      }
    }
  }
  get_pins $pins
}
