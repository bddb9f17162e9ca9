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

# Register names: synthesis keeps the units as modules (u_core/u_vin_fifo),
# while the layout is flat with dotted names (u_core.u_vin_fifo).
set unit [expr {[llength [get_cells -quiet u_core/u_vin_fifo]] ? "u_core/%s/" : "u_core.%s."}]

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

  # The clk_vin and clk_spi registers run on clk_core only in shift, where
  # the shift mode times their scan enable. Here it keeps the crossing bound
  # of one core period into them, with no hold check.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk_vin clk_spi}]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_vin clk_spi}]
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

# Each bound starts at the registers that launch its crossing, so ports and
# other registers of the clock are not caught.
if {$mode ne "shift"} {
  set fifo [format $unit u_vin_fifo]
  set registers [format $unit u_reg_file]
  set spi [format $unit u_spi_slave]

  # Pixel FIFO into the core: the Gray write pointer, the write side's
  # active flag and the overflow toggle, each into a two-stage synchronizer,
  # and the 16 entries, read through the entry multiplexer. One clk_vin
  # period bounds the skew between Gray bits, so the synchronized pointer is
  # always one that was written. An entry launches on the edge that advances
  # the pointer, and the reader uses it two core cycles after the pointer's
  # first synchronizer stage, so one period leaves a whole core period.
  set vin_to_core [get_cells [list ${fifo}write_gray\[* ${fifo}write_active\$* ${fifo}overflow_toggle\$* \
    ${fifo}gen_entry*entry_value*]]
  set_max_delay 10.0 -ignore_clock_latency -from $vin_to_core -to [get_clocks clk_core]
  set_false_path -hold -from $vin_to_core -to [get_clocks clk_core]

  # Read pointer, read-ready flag and the input soft reset bit into the input
  # domain's synchronizers. While read_ready is high the Gray read pointer
  # moves at most once a core period. While it is low the pointer can step
  # several codes in a cycle, and the write side does not use it then
  # (specification section 3.6). The two flags are levels that hold for many
  # periods.
  set core_to_vin [get_cells [list ${fifo}read_gray\[* ${fifo}read_ready\$* ${registers}ctrl_reg*]]
  set_max_delay 10.0 -ignore_clock_latency -from $core_to_vin -to [get_clocks clk_vin]
  set_false_path -hold -from $core_to_vin -to [get_clocks clk_vin]

  # SPI request toggle and holding register into the core. The register is
  # loaded with the toggle and stands still for 16 clk_spi periods, and the
  # core reads it two core cycles after the toggle's first synchronizer
  # stage, so one core period bounds it.
  set spi_to_core [get_cells ${spi}req_*]
  set_max_delay 10.0 -ignore_clock_latency -from $spi_to_core -to [get_clocks clk_core]
  set_false_path -hold -from $spi_to_core -to [get_clocks clk_core]

  # SPI read data and its toggle, which stand still for the 7 turnaround
  # periods (350 ns) before the shift register loads them
  set core_to_spi [get_cells ${registers}rsp_*]
  set_max_delay 10.0 -ignore_clock_latency -from $core_to_spi -to [get_clocks clk_spi]
  set_false_path -hold -from $core_to_spi -to [get_clocks clk_spi]
}

# ============================================================================
# Scan data between the clocks
# ============================================================================

# The chains cross domains without lockup latches, and each starts at a
# vin_r pin. Outside shift the scan data pins (SCD) are never sampled
# (scan_en is 0 by case analysis in func and bist, and the flow mode leaves
# the shift paths to the shift scenes), so these paths are false. Sign-off
# still wants a bound on every path between clocks, so they get the 40 ns
# shift period, in which the shift mode times them against clk_core. The
# core's registers are all but those of clk_vin and clk_spi, because the
# register query follows clk_core through the test clock multiplexers into
# every domain.
if {$mode ne "shift" && [llength [get_pins -quiet */SCD]]} {
  set scan_other [get_pins -of_objects [all_registers -clock {clk_vin clk_spi} -cells] -filter "name == SCD"]
  set other_names [dict create]
  foreach pin $scan_other {
    dict set other_names [get_full_name $pin] 1
  }
  set scan_core {}
  foreach pin [get_pins */SCD] {
    if {![dict exists $other_names [get_full_name $pin]]} {
      lappend scan_core $pin
    }
  }
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_vin clk_spi}] -to $scan_core
  set_false_path -hold -from [get_clocks {clk_vin clk_spi}] -to $scan_core
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to $scan_other
  set_false_path -hold -from [get_clocks clk_core] -to $scan_other
}
