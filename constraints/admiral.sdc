# ============================================================================
# admiral.sdc  --  constraints of every mode, by clock and interface
# ============================================================================

# The mode file that sources this one sets mode to func, shift, bist or flow.
# The flow mode is the functional set with scan_en left free, so that
# synthesis and layout time and repair the scan paths as well.

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
  set core_period 40.0
  set vin_period  40.0
  set spi_period  40.0
} else {
  set core_period 10.0
  set vin_period  10.0
  set spi_period  50.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_vin  -period $vin_period  [get_ports clk_vin]
create_clock -name clk_spi  -period $spi_period  [get_ports clk_spi]

# Panel clock, forwarded from the clock net through its own output pad
create_generated_clock -name clk_vout -source [get_ports clk_core] -divide_by 1 [get_ports clk_vout]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Test pins are straps in each mode: 00 functional, 01 scan shift, 10 memory
# BIST. The flow keeps them functional, because with the clock muxes free the
# SPI and input domains would carry clk_core too and tie their ports to it.
switch $mode {
  func - flow {
    set_case_analysis 0 [get_ports {test_mode[1]}]
    set_case_analysis 0 [get_ports {test_mode[0]}]
  }
  shift {
    set_case_analysis 0 [get_ports {test_mode[1]}]
    set_case_analysis 1 [get_ports {test_mode[0]}]
  }
  bist {
    set_case_analysis 1 [get_ports {test_mode[1]}]
    set_case_analysis 0 [get_ports {test_mode[0]}]
  }
}

# Scan enable is low outside scan; in shift it stays free so that capture paths are timed too
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Design rules and derates
# ============================================================================

set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Board drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Port groups
# ============================================================================

set vin_ports  [get_ports {vin_r[*] vin_g[*] vin_b[*] vin_de vin_hs vin_vs}]
set vout_ports [get_ports {vout_r[*] vout_g[*] vout_b[*] vout_de vout_hs vout_vs}]
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set spi_output [get_ports spi_miso]

# ============================================================================
# Scan shift interfaces
# ============================================================================

# The tester drives and strobes every pin against clk_core, which clocks
# every register in shift; vin_r and vout_r carry the chains.
if {$mode eq "shift"} {
  set_input_delay  -clock clk_core -max 10.0 [concat $vin_ports $spi_inputs [get_ports scan_en]]
  set_input_delay  -clock clk_core -min  1.0 [concat $vin_ports $spi_inputs [get_ports scan_en]]
  set_output_delay -clock clk_core -max 10.0 [concat $vout_ports $spi_output]
  set_output_delay -clock clk_core -min  0.0 [concat $vout_ports $spi_output]
}

# ============================================================================
# Input pixel bus (clk_vin)
# ============================================================================

# Port delays count from the clock's edge at its pad, so the pad and tree
# delays of the clock and of the data both fall inside the budget.
if {$mode ne "shift"} {
  set_input_delay -clock clk_vin -max 6.5 $vin_ports
  set_input_delay -clock clk_vin -min 1.0 $vin_ports
}

# ============================================================================
# Output pixel bus (clk_vout)
# ============================================================================

if {$mode ne "shift"} {
  set_output_delay -clock clk_vout -max 4.5 $vout_ports
  set_output_delay -clock clk_vout -min 0.0 $vout_ports
}

# ============================================================================
# SPI (clk_spi)
# ============================================================================

# A mode 0 master changes spi_mosi and spi_cs_n on the falling clk_spi edge,
# so their budget counts from that edge. spi_miso leaves on the rising edge
# and is sampled on the next one.
if {$mode ne "shift"} {
  set_input_delay  -clock clk_spi -clock_fall -max 20.0 $spi_inputs
  set_input_delay  -clock clk_spi -clock_fall -min  0.0 $spi_inputs
  set_output_delay -clock clk_spi -max 20.0 $spi_output
  set_output_delay -clock clk_spi -min  0.0 $spi_output
}

# ============================================================================
# Scan enable in the flow mode
# ============================================================================

# scan_en keeps the shift budget's share of the period (10 of 40 ns), so
# that its tree is timed at the functional clock.
if {$mode eq "flow"} {
  set_input_delay -clock clk_core -max [expr {0.25 * $core_period}] [get_ports scan_en]
  set_input_delay -clock clk_core -min 1.0 [get_ports scan_en]
}

# ============================================================================
# Reset
# ============================================================================

# rst_n asserts asynchronously in every mode. Its release into the
# synchronizers and the raw SPI reset is bounded to one core period, and
# hold is not checked because no clock launches it.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Crossings between the asynchronous clocks
# ============================================================================

if {$mode ne "shift"} {
  # Pixel FIFO Gray pointers and status into the core: at most one period of
  # skew between the bits, and no hold check across unrelated clocks.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_vin] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_vin] -to [get_clocks clk_core]

  # Read pointer and the input soft reset into the input domain, bounded alike
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_vin]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_vin]

  # SPI holding register and request toggle: the word stands still for many
  # periods around the synchronized toggle, so one core period bounds it.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

  # SPI read data, held from the request until the turnaround clocks end
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
}
