# ============================================================================
# admiral_common.toml  --  chip-level sign-off settings of every run
# ============================================================================

design  = "design.json"
patience = 3

[files]
synth = "build/synth/admiral.v"
def   = "build/final/admiral.def"
gds   = "build/final/admiral.gds"

# Views: the kit's cells, with the pad and bond pad abstracts that the layout holds
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Corners: the kit's three, with the pad library beside the cells
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# Memories: the kit's macros, simulated by the bench's own models
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[routing]
top_supply_layer = "TopMetal2"


# ============================================================================
# Scan
# ============================================================================

# Flops are swapped to scan flops after the floorplan and stitched after
# global placement. Each chain end replaces the tie at its placeholder
# buffer, so holding the buffer inputs low, as the RTL ties them, keeps vout_r
# compared in every mode.
[[inserted]]
hold   = { scan_en = 0, "u_scan_tie*.u_buffer/A" = 0 }
stage  = "layout"
reason = "scan flops, chain links and scan outputs are added by the layout after synthesis"

# ============================================================================
# Pads
# ============================================================================

# The output pads drive the board's 10 pF, beyond the 2.6 pF limit of their
# Liberty view but within the 30 pF that its delay tables cover.
[[timing.macro_pin]]
name   = ["u_pad_vout_*.u_cell/pad", "u_pad_clk_vout.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "output pads drive the 10 pF board load that the specification gives, inside their delay tables"

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# Reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func", "bist"]
reason = "the SPI logic takes rst_n unsynchronized, because clk_spi runs only within frames and the first frame starts at least 100 ns after rst_n rises, so no clk_spi edge comes near its release"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_clk_rst.u_core_reset.*", "u_core.u_clk_rst.u_vin_reset.*"]
modes  = ["func", "bist"]
reason = "rst_n asserts at once and is released through the two-stage reset synchronizers of clk_core and clk_vin"

# The check follows rst_n through the synchronizers' asynchronous clears into
# the registers that they reset, which are in every core module but the SPI
# slave.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = [
  "u_core.u_clk_rst.rst_dp_q",
  "u_core.u_clk_rst.u_soft_vin_sync.*",
  "u_core.u_test_ctrl.*",
  "u_core.u_reg_file.*",
  "u_core.u_mbist.*",
  "u_core.u_vin_capture.*",
  "u_core.u_vin_fifo.*",
  "u_core.u_line_writer.*",
  "u_core.u_line_memory.*",
  "u_core.u_line_scheduler.*",
  "u_core.u_scale_dda.*",
  "u_core.u_line_reader.*",
  "u_core.u_class_decision.*",
  "u_core.u_coef_memory.*",
  "u_core.u_vertical_filter.*",
  "u_core.u_horizontal_filter.*",
  "u_core.u_timing_gen.*",
]
modes  = ["func", "bist"]
reason = "registers behind the reset synchronizers take rst_n's assertion asynchronously, which needs no clock, and their release from the synchronizers' last stage, which is synchronous to their own clock"

# In shift the reset synchronizers pass rst_n straight through, so it reaches
# every register directly.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift every register runs on clk_core at 25 MHz and takes rst_n directly. The tester changes rst_n 1 to 10 ns after a rising clk_core edge and its paths are bounded to 10 ns, so its release reaches every register at least 20 ns before the next edge, and rst_n stays high while a pattern is shifted"

# Pixel FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_vin_fifo.write_gray*", "u_core.u_vin_fifo.read_gray*", "u_core.u_vin_fifo.write_active*", "u_core.u_vin_fifo.read_ready*", "u_core.u_vin_fifo.overflow_toggle*"]
reason = "each Gray pointer moves one bit per write or read, but while read_ready is low the read pointer follows the synchronized write pointer and can step several codes in one cycle. read_ready falls one core cycle before the pointer first follows and rises only after it has stood still, it reaches the write side through a two-stage synchronizer like the pointer, and the write side compares the pointers only while its copy is high, so a value sampled in such a step is never used. The reset states and the overflow toggle change at most once per synchronizer delay"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_vin_fifo.gen_entry*"]
reason = "a FIFO entry is written before the Gray write pointer that commits it, and read only once the synchronized pointer shows it"

# Input soft reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_reg_file.ctrl_reg*"]
to     = ["u_core.u_clk_rst.u_soft_vin_sync*"]
reason = "SOFT_RST_VIN is a register bit that stays set for at least one SPI frame"

# SPI requests into clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.req_toggle*"]
reason = "the request toggle flips once per SPI word, at least 16 clk_spi periods apart"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.req_write*", "u_core.u_spi_slave.req_addr*", "u_core.u_spi_slave.req_data*"]
reason = "the holding register is loaded with the toggle and stays unchanged for the next 16 clk_spi periods, while the core acts on the synchronized toggle 3 to 4 clk_core cycles later"

# SPI read data into clk_spi
[[crossing]]
scheme = "other"
from   = ["u_core.u_reg_file.rsp_data*", "u_core.u_reg_file.rsp_toggle*"]
reason = "the read request flips at edge 8 and the core answers within 4 clk_core cycles, so the response and its toggle stand still for the 7 turnaround periods (350 ns at 20 MHz) before edge 16 loads them, and an unanswered request sends zeros"

# Chip select
[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
reason = "spi_cs_n clears the frame logic asynchronously, a mode 0 master moves it half a clk_spi period away from every rising edge, and its input delay times recovery and removal against clk_spi"

# Test pins
[[crossing]]
scheme = "static"
from   = ["test_mode*"]
reason = "test_mode is a board strap that changes only while rst_n is low"

# ============================================================================
# Power
# ============================================================================

# The power-virus run over its steady output lines, with OUT_6BIT clear:
# with it set, the output registers' two low bits stand still, and the
# virus draws less in the core and in the pads. The power comparison passes
# the other workloads with -D workload=...
[vars]
workload = "+test=virus +duty_from_ns=190000 +duty_to_ns=340000 +duty_min=95"

[power]
workload = "$workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ============================================================================
# 6-bit output
# ============================================================================

# Deliberate faults in the dither logic: each must fail the 6-bit run
[[fault]]
patch = "tests/faults/ctrl_out_6bit_readback_lost.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_copy_every_cycle.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_frame_count_stuck.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_frame_delay_short.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_low_bits_kept.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_matrix_swapped.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_saturation_dropped.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_x_not_reset.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_y_not_reset.patch"
fails = "bench:run/test=dither"

[[fault]]
patch = "tests/faults/dither_y_not_toggled.patch"
fails = "bench:run/test=dither"
