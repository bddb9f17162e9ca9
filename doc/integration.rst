..
   ==========================================================================
   integration.rst  Admiral-SCL integration notes
   ==========================================================================

=============================
Admiral-SCL Integration Notes
=============================

Admiral-SCL is a monitor scaler chip in IHP SG13G2, one flat level named
``admiral`` with its own pad ring. It takes 24-bit RGB from a DVI receiver,
drives a 1600 x 900 panel at one pixel per 100 MHz core cycle and is
programmed over SPI, and it also drives 18-bit panels through a 6-bit
output. Release 1.5 has the RTL of release 1.4 and is laid out from it by
the flow, with the core rings 5 um apart on TopMetal2 to meet the PDK's rule
TM2.bR. Ports and registers are
specified in the Admiral-SCL Interface Specification, and the position of
every pad in the Admiral-SCL Pad Order. Figures below come from run 31 of
the run records, ``make signoff`` with ``--record`` from a clean checkout of
commit 0ae2619, which ran the whole sign-off and the project's own steps on
one build, unless another run is named. A second build with the same layout inputs
made the same DEF and GDS byte for byte. The open items are in section 7.


1. Die and Pad Ring
===================

The die is square. Its size in run 31 is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Run 31
   * - Die
     - 3,059 x 3,059 um (9.36 mm2)
   * - Core
     - 2,348.6 x 2,347.4 um, utilization 53.7%
   * - Pads
     - 83: 65 signal pads and 18 supply pads
   * - Pad cells
     - 180 um deep, sg13g2_IOPadIn and sg13g2_IOPadOut30mA for signals
   * - Bond pads
     - 70 x 70 um, centers 105 um from the die edge, outside the pad cells
   * - Bond pad pitch
     - 92 um on the east side, 99 um west, 138 um north, 147 um south
   * - Seal ring
     - Within the outer 70 um of the die

The input bus enters on the west side and wraps onto the north, and the output
bus leaves on the east side and wraps onto the south. SPI and rst_n are on the
north, clk_core and the test pins on the south. Bond pad centers, pad cells
and supply pairs are listed in the Admiral-SCL Pad Order, which the
pad-order generator (``make pad-order``) writes from the flow settings and the
routed layout after checking the order against the specification's rules.
Its positions are those of the layout of run 31, the same as release
1.4's. The die is 14 um larger than release 1.3's, because synthesis of the
release 1.4 RTL gives more cells (36,329 in the flow's synthesis log), so
the north and east pads moved 14 um outward and the south pads 1 um to 16 um
to the east. The pad sequence is unchanged. No
package or bond diagram is part of the hand-off. vin_hs has a pad but is not
used inside the chip.


2. Supplies and Power
=====================

The core runs from VDD at 1.2 V through five VDD/VSS pad pairs, one near the
middle of each side and a second on the north. The pad ring's output drivers
run from IOVDD at 3.3 V through four IOVDD/IOVSS pairs, two on the east, one
among the wrapped outputs on the south and one on the west, beside the
drivers that switch the 10 pF panel loads. Timing is signed off at 1.08 V and
1.32 V on VDD, with the IO supply at 3.0 V and 3.6 V.

Power was taken at the typical corner (1.2 V, 25 C) in three workloads of the
testbench on the routed netlist: the power virus and the two busiest legal
modes, full1600 and busy1440 (all in run 31). The row with OUT_6BIT set is
run 20, which was measured on release 1.3's layout and not repeated on
release 1.4 or 1.5. The pad cells are reported as one figure, not split between VDD
and IOVDD, and the rest is drawn from VDD. IR drop is the static drop of each
core rail at the workload's own power.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 19 19

   * - Workload
     - Total (mW)
     - Pad cells (mW)
     - Cells and SRAMs (mW)
     - IR drop VDD (%)
     - IR drop VSS (%)
   * - virus
     - 183.7
     - 71.1
     - 112.7
     - 0.283
     - 0.277
   * - virus, OUT_6BIT set (run 20)
     - 169.0
     - 56.5
     - 112.5
     - 0.273
     - 0.275
   * - full1600
     - 139.6
     - 70.8
     - 68.8
     - 0.204
     - 0.198
   * - busy1440
     - 221.4
     - 92.1
     - 129.3
     - 0.321
     - 0.332

The specification's limit is 1.6% of 1.2 V (19.2 mV) on each rail at the
virus power, which is 2% at 1.25 times that power (229.6 mW). busy1440 draws
more than the virus but less than 229.6 mW (section 7). At 1.25 times its own
power busy1440 drops 0.402% on VDD and 0.415% on VSS, against 2% (Admiral-SCL
IR Report). The virus keeps OUT_6BIT clear, since with it set the output
registers' low bits stand still and the chip draws less. The hot spots of
the virus before the grid fixes, each with its cause and its fix, are listed
in the Admiral-SCL IR Hot Spots and Fixes with their drop in run 31, at most
3.39 mV on VDD and 3.32 mV on VSS. Clock buffers
are not spread, because a spreading step lowered no drop on release 1.1's
layout (run 15). The clock power of each mesh cell, at most 0.11 mW in run 16
on release 1.2's layout, was not measured on release 1.4 or 1.5. The IR-drop
analysis covers VDD and VSS of the core only. The IO supplies were not
analysed.


3. Clocks and Board Timing
==========================

The three input clocks are asynchronous to each other. clk_vout is clk_core
forwarded to the panel through an output pad of the same type as the data,
driven from the clock leaf of the output registers.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Source and use
   * - clk_core
     - 100 MHz, 25 MHz in shift mode
     - Board oscillator. Core, registers and output pins.
   * - clk_vin
     - 20 MHz to 100 MHz
     - DVI receiver, with the input bus
   * - clk_spi
     - 20 MHz or less
     - Board controller, low when idle, runs only during frames
   * - clk_vout
     - As clk_core
     - Output to the panel

The board must keep the pin timing of the Admiral-SCL Interface
Specification, section 1.1, which the chip is signed off to. In short:

* The input bus may change from 1.0 ns to 6.5 ns after the rising clk_vin
  edge at the pins, so the receiver's skew between clock and data, together
  with the board's, must fall within that window.
* The output bus changes after the rising clk_vout edge and is valid from
  4.5 ns before the next rising edge into 10 pF on each pin. The panel's setup
  time and the board's skew between clk_vout and data must fit in those
  4.5 ns, and its hold time must be met at the clk_vout edge itself.
* spi_cs_n and spi_mosi must settle within 20 ns of the falling clk_spi edge,
  and spi_miso settles within 30 ns of the rising edge into 10 pF.

An 18-bit panel connects to vout_r[7:2], vout_g[7:2] and vout_b[7:2], and
software sets CTRL.OUT_6BIT (Admiral-SCL Interface Specification, section
3.1). The chip then dithers each colour to 6 bits (Admiral-SCL
Specification, section 9.1) and drives the two low bits of each colour low.
The copy of the bit changes only at an output frame start, and the pin
timing is the same in both modes.

At the slow corner the clk_vin pad takes 1.19 ns from the port and the tree
of the input registers 1.52 ns to 1.54 ns more, within the specification's
2.0 ns (Admiral-SCL Specification, section 6.2). The clock tree stage adds
delay buffers at the root of that tree until the clk_vin arrivals spread over
at most 0.45 ns (0.23 ns in run 31), because sign-off holds registers on port
paths to within 0.5 ns of their domain's mean clock arrival. Each input bit carries hold
delay, which shift mode needs in any case. The worst input bit keeps 0.32 ns
of setup slack in func and 1.03 ns of hold slack in shift at the slow corner
(make input-bus on the layout of run 31, with the flow's extraction).


4. Resets
=========

rst_n is the only reset pin and asserts asynchronously. The register file
holds two soft resets, and spi_cs_n high clears the SPI shift logic. What each
reset clears, what the ports do meanwhile and the first access after it are
specified in the Admiral-SCL Interface Specification, section 5. The lengths
that the board and the software must keep are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Reset
     - Minimum
     - Clears
   * - rst_n low
     - 200 ns
     - Every register and the SPI request logic. SRAM contents stay. The
       first SPI frame may start 100 ns after rst_n rises.
   * - SOFT_RST_VIN (CTRL bit 2)
     - 200 ns
     - Input capture and the FIFO write side
   * - SOFT_RST_DP (CTRL bit 3)
     - 200 ns
     - The data path and the timing generator, not the registers
   * - spi_cs_n high
     - 50 ns
     - SPI bit counter and shift registers

No clock needs to run during rst_n. test_mode may change only while rst_n is
low, and the soft resets act only in func mode. In run 31 the four-state
reset simulation of the final netlist, with clk_vin at 20 MHz and at
100 MHz, found vout_de, vout_hs, vout_vs, spi_miso and clk_vout known over
234.6 us after reset.


5. Test Modes
=============

test_mode selects the mode: 00 and 11 func, 01 shift, 10 bist. scan_en is
held at 0 in func and bist mode.

5.1 Scan
--------

Full scan covers every register except the SRAM contents, in 8 chains. Chain
k (0 to 7) enters at vin_r[k] and leaves at vout_r[k]. Its first register is
the capture register of vin_r[k], 80 to 81 um from that pad, and its last the
output register of vout_r[k], which placement holds at its pad as it holds
the capture registers, 8 to 11 um from the shift multiplexer. In run 31 the
chains hold 681 to 688 flops, within the specification's 10 flops of each
other, with 109.4 mm of flop-to-flop wiring and no hop over 1,039 um.

For shift, test_mode is 01 and clk_core runs at 25 MHz, which then clocks
every register, the clk_vin and clk_spi domains included. clk_vin and clk_spi
are not used. Each of the two clock multiplexers that put those domains on
clk_core takes its select from the test_mode decode through a dont-touch 8x
buffer of its own, which keeps the slew at the select pin within the
library's limit. scan_en at 1 shifts and at 0 captures. The tester drives the
inputs from 1.0 ns to 10.0 ns after the rising clk_core edge and strobes the
outputs 10 ns before the next one. The reset synchronizers pass rst_n
straight through in shift mode, so rst_n must stay high while a pattern is
shifted. The scan shift simulation of the run 31 netlist shifts all 8 chains
in 3,440 cycles at 25 MHz.

5.2 Memory BIST
---------------

The memory BIST runs March C- on all ten SRAMs at speed and leaves all ones in
every SRAM. A run takes 20,490 clk_core cycles, 204.9 us at 100 MHz. It is
started in one of two ways:

* In bist mode, set test_mode to 10 while rst_n is low, hold rst_n low for at
  least 200 ns, and release it with clk_core running at 100 MHz. The run
  starts in the first cycle after the core reset ends. vout_de shows DONE and vout_hs shows FAIL,
  and both hold until the next reset. The SPI port works as in func mode, so
  BIST_STATUS can also be read.
* In func mode, with SCALER_EN at 0, write CTRL.BIST_START and poll
  BIST_STATUS until DONE is set.

BIST_STATUS holds DONE, FAIL, RUNNING and one fail bit for each SRAM
(Admiral-SCL Interface Specification, section 4.2). The coefficients must be
written again after a run. In run 31 the BIST simulation of the final netlist
ended after 20,492 cycles with DONE set and FAIL at 0.


6. Hand-off Views
=================

``make handoff`` writes the views below into ``build/handoff`` from the routed
database and GDS of the build (``HANDOFF_DB`` and ``HANDOFF_GDS`` may name
others), and then reads every view back: the GDS against the abstract's
outline, the abstract against the timing models' pins, and the netlist with
each mode's constraints and each corner's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - View
     - Files
     - Content and coverage
   * - Layout
     - ``admiral.gds``
     - Routed chip with seal ring and fill
   * - Abstract
     - ``admiral.lef``
     - Outline and bond pad pins (signals on Metal5, supplies on TopMetal2),
       every used layer blocked over the die
   * - Netlists
     - ``admiral.v``, ``admiral_pg.v``
     - Cells with signal pins, without fill, corner, filler and bond pad
       cells. The second adds the supply connections and the supply pads.
   * - Parasitics
     - ``admiral_<corner>.spef``
     - One extraction at the typical corner. The slow and fast corners scale
       its capacitance by 1.12 and 0.88, as sign-off does.
   * - Timing models
     - ``admiral_<corner>.lib``
     - Func mode at each corner. No model covers shift or bist mode.
   * - Constraints
     - ``admiral_func.sdc``, ``admiral_shift.sdc``, ``admiral_bist.sdc``
     - Each mode's constraints as the timer reads them

The corners are slow_1p08V_125C (1.08 V, 125 C), typ_1p20V_25C (1.2 V,
25 C) and fast_1p32V_m40C (1.32 V, -40 C). Setup and hold are signed off at
the slow and fast corners. The timing extraction does not see the metal fill
(Admiral-SCL Specification, section 4.4). Fill keeps 2 um from every clock
wire on its own layer and 1 um on the layers above and below. Extracted again
with the fill of the final GDS as grounded metal, the layout still meets
setup and hold in every mode and corner (run 31: setup +1.016 ns into a
compare register of the memory BIST, hold +0.088 ns), and no scan input path
moves by more than 0.006 ns, so the views without fill stand.

The hand-off also includes the Admiral-SCL Pad Order, the Admiral-SCL Timing
Report, the Admiral-SCL IR Report and the Admiral-SCL IR Hot Spots and Fixes.


7. Open Items
=============

Every check of the sign-off command passes on the layout of run 31. The
PDK's stricter antenna deck found no marker in its 31 rule categories on the
GDS of that layout (MD5 ee457b517460c0a4540b738b38e2f14d) in 2,064 s.
The PDK's extra DRC rules passed on the same GDS in 3,543 s, with the 1,063
markers where a bond pad meets its I/O cell, inside black boxes, not
counted. The PDK's rule TM2.bR, which the sign-off command's DRC run does not
report where two wide TopMetal2 lines face each other, is measured by the
project's step ``make tm2-space``: no marker on the same GDS. The item below
remains open, with its figure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure
   * - Busiest load
     - busy1440 draws 221.4 mW against the virus's 183.7 mW, and 13.31 mW
       in the filters against 8.37 mW, though less than 1.25 times the virus
       power (229.6 mW). full1600 also draws more in the filters
       (10.75 mW). IR drop of every workload is within the limit (busy1440:
       VDD 0.321%, VSS 0.332%; at 1.25 times its own power 0.402% and
       0.415%, against 2%).
