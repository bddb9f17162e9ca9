# ============================================================================
# scan_swap.tcl  --  flops to their scan twins, test enables to scan_en
# ============================================================================

source flow/libraries.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_views 0

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_en as the core sees it, behind its input pad
proc core_net_of_port {name} {
  global block
  foreach term [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isPad]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  error "no pad output for port $name"
}
set scan_enable [core_net_of_port scan_en]

# ============================================================================
# Flop swap
# ============================================================================

set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The new cell keeps the name, so the registers still pair with the RTL.
# SCE goes to scan_en, and SCD waits for the stitch after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue

  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# ============================================================================
# Clock gates
# ============================================================================

# Gates that synthesis inferred have their test enable tied off; in shift
# they must pass the clock, as the RTL's own gates do.
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr tied
  }
}
puts "scan swap: $tied clock gates joined to scan_en"

global_connect
save_stage scan
