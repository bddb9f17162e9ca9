..
   ==========================================================================
   spec.rst  Admiral-SCL design specification
   ==========================================================================

=========================
Admiral-SCL Specification
=========================

1. Design
=========

Admiral-SCL is a content-adaptive monitor scaler in IHP SG13G2. It takes 24-bit
RGB video from a DVI receiver on the receiver's forwarded clock and drives a
1600 x 900 panel at one output pixel per 100 MHz core cycle. A line memory of
eight two-port SRAMs holds four input lines of up to 2,048 pixels, or eight
lines of up to 1,024. Each input pixel is
classified as text-like or picture-like, and the class selects a sharp or a
smooth kernel for the 4-tap vertical and H_TAPS-tap horizontal polyphase
filters, whose coefficients come from two single-port SRAMs. An SPI slave holds
the registers. The output is frame-locked to the input without a frame buffer.

The chip is one flat level, ``admiral``, with its pad ring, ten SRAMs and
34,839 standard cells at H_TAPS = 3 (synthesis of runs 15 and 16 of the run
records, which read the scoped crossing constraints of section 3.6; run 06
counted 34,866).
The customer's estimate is about 31,000 cells, with H_TAPS planned at 4 and
accepted from 3 to 6. The plan took about 250 cells for an 8-bit by 10-bit
product and its share of the tap sum, and the first synthesis (run 01) found
about 360, because the library has no full-adder cell and each full adder
takes four to five cells. That synthesis counted 42,169 cells at H_TAPS = 4 and
35,609 at 3, so H_TAPS is 3, the accepted value nearest the estimate.
Throughput does not depend on it. The ports and registers are specified in the
Admiral-SCL Interface Specification.


2. Units and Pipeline
=====================

The units below are the RTL modules under ``admiral_core`` in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Clock
     - Function
   * - ``vin_capture``
     - clk_vin
     - Input registers beside the pads, FIFO entries for DE pixels
   * - ``vin_fifo``
     - clk_vin, clk_core
     - 16-entry flop FIFO with Gray pointers
   * - ``line_writer``
     - clk_core
     - Numbers pixels and lines, writes port A, reports its progress
   * - ``pixel_classifier``
     - clk_core
     - Window features, line hysteresis and the 8-bit tag of each pixel
   * - ``line_memory``
     - clk_core
     - Eight 1024x32 two-port SRAMs, read registers at the SRAM pins,
       same-word guard with read forwarding, STRESS accesses
   * - ``line_scheduler``
     - clk_core
     - Measures the input active time and line period, decides when an
       output line may start
   * - ``scale_dda``
     - clk_core
     - Horizontal and vertical positions and 5-bit phases
   * - ``line_reader``
     - clk_core
     - Port B addressing, four-line column window, continuous writer check
   * - ``class_decision``
     - clk_core
     - Region hysteresis and the one-cycle class loop into the coefficient
       SRAM address
   * - ``coef_memory``
     - clk_core
     - Two 64x64 single-port SRAMs and the one-entry write queue
   * - ``vertical_filter``
     - clk_core
     - 4 taps on each of H_TAPS columns, three colors
   * - ``horizontal_filter``
     - clk_core
     - H_TAPS taps, three colors, rounding and clamp
   * - ``timing_gen``
     - clk_core
     - Panel timing, frame lock, free run, output registers
   * - ``spi_slave``
     - clk_spi
     - Shift logic, holding register and request toggle
   * - ``reg_file``
     - clk_core
     - Registers, shadow copies, status
   * - ``mbist``
     - clk_core
     - March C- controller for all ten SRAMs, BIST_EN register
   * - ``test_ctrl``
     - clk_core
     - Test-mode decode
   * - ``clk_rst``
     - all
     - Clock multiplexers, reset synchronizers, soft-reset gating

SRAMs, clock gates, clock multiplexers, synchronizers and pads are used through
wrappers (``sram_2p_1024x32``, ``sram_1p_64x64``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync``, ``pad_in``, ``pad_out``,
``pad_supply``).

Input pixels cross into the core through the FIFO, which the core reads at up
to one entry per cycle. The writer numbers the pixels, the classifier reads the
three lines above through port A and the pixel is written with its tag in one
32-bit word. On the output side the reader presents a registered window of four
lines to the class decision and the filters in each output cycle. An SRAM read
presented in cycle t gives registered data in cycle t + 2, for the line memory
and the coefficient SRAMs alike. The class decision is combinational from its
state registers to the coefficient SRAM address pins, because each pixel's
class depends on its left neighbor's. Both filters carry the output sideband
(DE, HS, VS and the pixel kind) along with the data, so the output pins see
one fixed latency from the timing generator.

The pipeline latencies are listed below in clk_core cycles unless another
clock is named. PROLOGUE is ceil(H_TAPS / 2), which is 2 at H_TAPS = 3.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - From
     - To
     - Latency
   * - rst_n rises
     - Registers, SPI request logic and BIST out of reset
     - 2 clk_core edges
   * - rst_n rises
     - Data path out of reset
     - 3 clk_core edges
   * - rst_n rises
     - clk_vin domain out of reset
     - 2 clk_vin edges
   * - SPI edge that ends a write word or a read address
     - Register written, or read value taken
     - 3rd or 4th clk_core edge
   * - CTRL written
     - Data path enters or leaves SOFT_RST_DP
     - 1 edge
   * - CTRL written
     - clk_vin domain enters or leaves SOFT_RST_VIN
     - 2nd or 3rd clk_vin edge
   * - clk_vin edge that samples a pixel
     - clk_vin edge that writes its FIFO entry
     - 2nd clk_vin edge
   * - clk_vin edge that writes a FIFO entry
     - Entry at the FIFO output
     - 3rd or 4th clk_core edge
   * - Pixel x + 1 at the FIFO output
     - Pixel x at the line SRAM pins
     - 8 cycles, 9 when its write waits for a read of the same SRAM
   * - Last pixel of a line (column W - 1) at the FIFO output
     - That pixel at the line SRAM pins
     - 9 cycles
   * - Writer state
     - Scheduler decision on it
     - 6 cycles
   * - Writer state
     - Output line that was decided on it begins
     - 7 cycles
   * - First pixel of an input frame written
     - Earliest begin of output line 0
     - At least 16 cycles
   * - Output line begins
     - First window of the line at the class decision
     - PROLOGUE + 6 cycles
   * - Window at the class decision
     - Coefficients at the filters, vertical results, filter result
     - 2, 4 and 6 cycles
   * - Filter result
     - Output pins
     - 1 cycle
   * - Timing generator state
     - Output pins
     - 13 cycles
   * - Output line begins
     - vout_de rises
     - PROLOGUE + 13 cycles
   * - COEF_DATA3 written
     - COEF_PENDING set
     - 2 cycles
   * - BIST start
     - DONE set
     - 20,490 cycles


3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The three input clocks are asynchronous to each other. Constraint clock names
equal the port names.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Source and use
   * - clk_core
     - 10 ns (40 ns in shift)
     - Board oscillator, core and output registers
   * - clk_vin
     - 10 ns to 50 ns
     - DVI receiver (20 MHz to 100 MHz), input capture and FIFO write side,
       timed at 10 ns
   * - clk_spi
     - 50 ns or longer
     - SPI master, runs only while spi_cs_n is low
   * - clk_vout
     - 10 ns
     - clk_core forwarded through an output pad from the clock leaf of the
       output registers

Setup uncertainty is 0.3 ns and hold uncertainty 50 ps in all modes. Timing is
signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the
fast corner.

3.2 Resets
----------

The chip has one reset pin and three resets that act on one domain alone. The
soft resets are bits of CTRL and are forced inactive in shift and bist mode,
so that scan shift cannot clear a chain.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Domain
     - Behavior
   * - rst_n
     - All
     - Asserts asynchronously. Released through a two-stage synchronizer in
       clk_core and in clk_vin, and to the data path one clk_core cycle
       later. The clk_spi logic takes the pin directly. In shift mode the
       synchronizers pass rst_n through.
   * - SOFT_RST_VIN
     - clk_vin
     - Resets input capture and the FIFO write side except its Gray pointer,
       through a two-stage synchronizer in clk_vin.
   * - SOFT_RST_DP
     - clk_core data path
     - Resets the FIFO read side except its Gray pointer, the writer,
       classifier, scheduler with its measurements, scale_dda, reader, the
       line memory's forwarding registers, class decision, filters and timing
       generator. reg_file, the coefficient write queue and ``mbist`` are not
       reset.
   * - spi_cs_n high
     - clk_spi shift logic
     - Clears the SPI bit counter, both shift registers, the read flag and
       the burst address. This works in func and bist mode. In shift mode
       spi_cs_n clears them only while rst_n is low. The holding
       register and request toggle keep their values.

The FIFO's Gray pointers are cleared by rst_n only. Each side of the FIFO
passes its own reset state to the other through a synchronizer. While the read
side is in reset, or does not yet see the write side out of reset, its pointer
follows its synchronized copy of the write pointer, so entries written in that
time never reach the writer. After either soft reset the write side takes no
entry until it sees the read side ready, and then starts with a frame-start
entry. The read side also discards entries until a frame-start entry, so the
writer never receives part of a frame. Coefficient writes around SOFT_RST_DP
are given in the Admiral-SCL Interface Specification, section 6.1.

3.3 Minimum Reset Lengths
-------------------------

Registers clear asynchronously, so a reset needs clock edges only for the
parts that have no reset pin and for the synchronizers that carry it into a
domain. The table lists what each reset must clear and the time it takes.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Reset
     - Must clear
     - Time needed
   * - rst_n
     - Registers and synchronizers, among them the FIFO pointers and the SPI
       request toggles, clear at once. Clock-gate latches clear in the low
       phase of their clock. The SRAMs sample their cleared enables at the
       next rising edge.
     - One full period of each free-running clock. A pulse starting in any
       phase holds a full clk_vin period at 20 MHz if it lasts two periods
       (100 ns).
   * - SOFT_RST_VIN
     - clk_vin capture and FIFO write side, through a two-stage synchronizer
     - Two synchronizer edges and one edge to clear, plus one period for
       the arbitrary start, make four clk_vin periods (200 ns)
   * - SOFT_RST_DP
     - The core data path, through the registered ``rst_dp_n`` (one edge).
       The FIFO write side must also see the read side in reset through its
       synchronizer.
     - Four clk_vin periods (200 ns), which covers the three clk_core
       periods of the data path
   * - spi_cs_n high
     - SPI bit counter, shift registers, read flag and burst address
       (asynchronous)
     - Flop minimum pulse width (0.28 ns) and pad delay

The minimum lengths specified in the Admiral-SCL Interface Specification,
section 5.2, follow from this table. rst_n is held for four clk_vin periods at
20 MHz, twice the need, so that a reset starting in any phase of clk_vin has a
full period to spare. The clk_spi registers take rst_n without a
synchronizer, so no clk_spi edge may come near its rise, and the delay to the
first SPI frame is two clk_vin periods at 20 MHz, the slowest synchronizer
release. A soft reset is set and cleared by separate SPI frames of at least
24 clk_spi periods (1.2 us at 20 MHz), far longer than its four clk_vin
periods. With clk_vin stopped the write side does not see a soft reset, and
the read side's resynchronization on release still applies. spi_cs_n stays
high for one clk_spi period between frames.

3.4 Ports During Reset
----------------------

What each port does while a reset is active, and the first access that it
accepts after the reset, are specified in the Admiral-SCL Interface
Specification, sections 5.3 and 5.4. No port accepts a transfer while the
logic behind it is in reset.

3.5 Modes
---------

Three modes are constrained and signed off.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Mode
     - test_mode
     - Description
   * - func
     - 00 (11)
     - scan_en is 0. Code 11 acts as func.
   * - shift
     - 01
     - Clock multiplexers put the clk_vin and clk_spi domains on clk_core at
       25 MHz, the reset synchronizers are transparent and the scan outputs
       drive vout_r. scan_en is left free in the constraints, so shift and
       capture paths, the FIFO and SPI crossings among them, are both timed
       at 25 MHz.
   * - bist
     - 10
     - Functional clocks run. A BIST run starts after reset, and vout_de and
       vout_hs show done and fail. The SPI port works as in func mode, and
       BIST_START and the soft resets have no effect.

3.6 Crossings and Timing Exceptions
-----------------------------------

Every path between the asynchronous clocks keeps a bound in func and bist, a
set_max_delay with -ignore_clock_latency and no hold check. Each functional
bound starts at the registers that launch its crossing, so the ports and the
other registers of the launching clock are not caught by it. Shift runs every
register on clk_core and needs none of them. The exceptions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 8 40

   * - Exception
     - From
     - To
     - Bound
     - Reason
   * - Pixel FIFO
     - write_gray, write_active, overflow_toggle and the 16 entries
       (clk_vin)
     - clk_core
     - 10 ns
     - The Gray bits arrive within one clk_vin period of each other, so the
       synchronized pointer is always one that was written. An entry is
       launched on the edge that advances the pointer, and the read side
       uses it two core cycles after the pointer's first synchronizer stage,
       one whole core period after the bound.
   * - FIFO read side
     - read_gray, read_ready and the SOFT_RST_VIN bit of CTRL (clk_core)
     - clk_vin
     - 10 ns
     - While read_ready is high the Gray read pointer moves at most one code
       a core period. While it is low the pointer follows the synchronized
       write pointer and can step several codes in one cycle. read_ready
       falls one core period before the pointer first follows and rises only
       after the pointer has stood still. It reaches the write side through a
       two-stage synchronizer like the pointer, and the write side compares
       the pointers only while its copy is high, so a pointer sampled during
       such a step is never used. The two flags are levels that hold for many
       periods.
   * - SPI request
     - req_toggle, req_write, req_addr and req_data (clk_spi)
     - clk_core
     - 10 ns
     - The holding register is loaded with the toggle and holds for 16
       clk_spi periods, and the core reads it two core cycles after the
       toggle's first synchronizer stage.
   * - SPI response
     - rsp_data and rsp_toggle (clk_core)
     - clk_spi
     - 10 ns
     - The response holds for the 7 turnaround periods (350 ns) before the
       shift register loads it.
   * - Scan data
     - clk_vin and clk_spi (the vin_r pins included), and clk_core
     - SCD pins of the other clocks' registers
     - 40 ns
     - The chains cross domains without lockup latches and start at the
       vin_r pins. scan_en is 0 by case analysis, so SCD is never sampled
       and the paths are false. Sign-off requires a bound on every path
       between clocks, so they get the shift period, in which shift mode
       times them against clk_core.
   * - BIST flags
     - done and fail_map of ``mbist``
     - vout_de and vout_hs, func only
     - none
     - bist_mode is 0 in func, so the pins carry the core's vout_de and
       vout_hs and the flags never change them. Synthesis builds each
       output multiplexer with a consensus term (flag and core signal) that
       has no select input, so case analysis alone cannot stop these paths,
       and they are timed. No false path is set, because one inside a clock
       needs a formal proof or a testbench assertion, and neither is made.
   * - Reset release
     - rst_n
     - all
     - 10 ns
     - rst_n asserts asynchronously, and its release reaches the
       synchronizers and the SPI logic within one core period.

The layout's flow mode, which is func with scan_en free, carries the same
exceptions, so that the repair never works on the scan data paths against
the input bus budget. The scan paths get their repair in the shift scenes.
In the flow mode scan_en also reaches the clk_vin and clk_spi registers,
which run on clk_core only in shift, so it keeps a bound of one core period
into them, with no hold check.


4. Floorplan and Clocking
=========================

4.1 Core and Die Size
---------------------

The die is square. The core is sized at 52% utilization from the cell and macro
areas, and the die adds the core ring, the pad cells, the bond pads and the
seal ring on each side. Macro sizes are from the PDK's SRAM LEF, and pad figures
from its IO cell LEF.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37 um, 8 used, 2.1133 mm2
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36 um, 2 used, 0.1010 mm2
   * - Macro area
     - 2.2143 mm2
   * - Cell area (estimate until the first synthesis)
     - 0.6 mm2
   * - Core area, (cells + macros) / 0.52
     - 5.412 mm2, side 2.326 mm, set to 2,330 um
   * - Core ring band (ring and clearance to the pads)
     - 60 um
   * - Pad cell depth (sg13g2_IOPadIn and others; corner 180 x 180 um)
     - 180 um
   * - Bond pad
     - 70 um
   * - Seal ring and its offset
     - 70 um
   * - Die side, 2,330 + 2 x (60 + 180 + 70 + 70)
     - 3,090 um

Signal pads are 80 um wide, so a side of a 3,090 um die holds
(3,090 - 2 x 140 - 2 x 180) / 80 = 30 pads. The 83 pads spread evenly would
need a die of 21 x 80 + 640 = 2,320 um, so the core sets the die size. The
first synthesis replaces the cell area, and the core and die follow from the
same sum: the floorplan script takes the synthesized cell area with every
flop at its scan size (0.717 mm2 at H_TAPS = 3) and the flow's own margins,
and gives a core of 2,339 um and a die of 3,049 um (run 05 of the run records).

4.2 Placement
-------------

Each SRAM has its pins on one long edge. The eight line SRAMs stand in two
stacked sandwiches at the center-west of the core. Each sandwich has two SRAMs
side by side over two mirrored ones, with the pins facing a shared channel of
about 150 um that holds the port registers and their hold-repair cells. The
lower sandwich holds the even-pixel SRAMs of the four slots and the upper one
the odd-pixel SRAMs. A sandwich is 1,371 um wide and 921 um tall, so the two
take 1,842 um of the 2,330 um core height.

The input capture, FIFO, writer and classifier sit in the strip between the
west pads and the SRAMs, with the capture registers beside the input pads. The
class decision, the coefficient SRAMs, both filters and the timing generator
sit east of the line SRAMs. The two coefficient SRAMs lie one above the other
with their pins facing the class decision, whose output drives both address
buses. The 959 um left beside the sandwiches holds the 784.48 um coefficient
SRAMs with their halos and the west strip. The output registers sit beside the
east and south pads, SPI and registers at the north, and test and BIST at the
south. Macros are placed on the manufacturing grid by scripts that find them
by query, with halos kept free of cells.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the power
grid. The SRAMs' own supply joins use Metal5 and TopMetal1 only, and the core's
TopMetal2 straps pass over them.

4.3 Pads and Clock Distribution
-------------------------------

The input bus enters on the west side and wraps onto the north, and the output
bus leaves on the east side and wraps onto the south. Pad sides and supply pads
are listed in the Admiral-SCL Interface Specification, section 1.

clk_core enters at the south and its tree spans the core. The output registers
and the clk_vout pad share one clock leaf, so the forwarded clock and the data
see the same insertion delay. clk_vin enters on the west side in the middle of
the input bus. The capture registers are placed at their pads and have a
tree of their own from the shift-mode clock multiplexer beside the clk_vin
pad, under 2.0 ns from the pad's core pin at the slow corner (section 6). The
FIFO write side has its own tree from the same multiplexer, which runs
through the entry clock gates and is longer. Sign-off holds registers on port
paths to within 0.5 ns of their domain's mean clock arrival, so delay buffers
at the root of the capture tree bring the clk_vin arrivals within 0.45 ns of
one another at the slow corner, derates included. clk_spi enters at
the north with a small tree beside the SPI pads. The shift-mode clock
multiplexers sit at the roots of the clk_vin and clk_spi trees, and the clock
gates of section 11.2 at the roots of the register groups they enable.

4.4 Metal Fill
--------------

The GDS gets its metal fill after the seal ring and the Activ and GatPoly
fill. Clock wires are first covered by no-fill shapes (``flow/no_fill.tcl``
lists their wires, ``flow/no_fill.py`` draws the shapes), because fill beside
a clock wire moves the insertion delay that every port budget counts from.
The scan input wires from the vin_r pads had such shapes too while the chain
heads lay 2.7 to 3.1 mm from their pads. With the heads beside the pads
(section 11.1), fill next to those wires moved no scan input path by more
than 0.011 ns, against at least 0.86 ns of slack with fill (fill coupling of
run 15's layout in the run records, run 16), so they get none. The PDK's metal fill
script then runs, and leaves the no-fill shapes empty. The project's own fill
(``flow/fill_metal.py``) then adds Metal1 to Metal5 fill in the gaps that the
PDK's fill leaves, because some 800 um density windows stay short after it.
The die is divided into tiles of 200 um, and the density windows of 800 um are
stepped by 400 um as the rule's are. In every window under 30% on a layer,
each tile under 30% gets fill, which leaves a margin over the rule's 25%, and
the script fails if a window stays under 25%.

The fill rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Fill rectangles, tried in this order
     - 1 x 4, 4 x 1, 2 x 2 and 1 x 1 um (sides of 1 to 5 um allowed)
   * - Keep-out from drawn signal and supply metal, pins and slits
     - 0.42 um
   * - Space between fill shapes, the PDK's fill included
     - 0.6 um
   * - Keep-out from TRANS
     - 1.0 um
   * - Keep-out from clock wires, on their own layer
     - 2.0 um
   * - Keep-out from clock wires, on the layers above and below
     - 1.0 um
   * - Not filled
     - Pad cells, bond pads, SRAMs and the seal ring

The fill exists in the GDS only. Timing is extracted from the routed database,
so the sign-off extraction does not see the fill and its coupling capacitance.
``make fill-coupling`` adds the fill of the final GDS to a copy of the
database as grounded metal, extracts it as sign-off does, and times every
mode and corner with it. Grounded fill couples more than the floating fill
of the mask, so the figure errs on the high side.


5. Power Grid and IR Budget
===========================

The core supply is 1.2 V, fed by five VDD and five VSS pads spread over the
four sides. The grid is a core ring on TopMetal1 and TopMetal2 joined to the
pads, TopMetal2 horizontal straps and TopMetal1 vertical straps, Metal1
followpins along the rows, and Metal5 straps with TopMetal1 over the SRAMs,
joined to the macros' Metal4 supply pins (VDD, VDDARRAY and VSS). The grid
uses no Metal2 to Metal5 tracks outside the SRAMs, apart from the via stacks
that join each TopMetal1 strap to the followpins.

Each supply pad has its own join to the ring. The pad cells carry the core
supply as rails along the pad ring, and the ring generator joins the ring to
them only where a TopMetal2 strap runs straight out, that is on the east and
west sides. The pads on the north and south sides therefore fed the ring
through the pad rails, which put most of the drop at the core edge (run 06).
VDD has the outer ring and a TopMetal2 pin on its pad, so it joins on
TopMetal2. A VSS pad has no TopMetal2 pin, so VSS joins on TopMetal1 across the
VDD ring on the north and south, and on TopMetal2 on the east and west, with
TopVia2 arrays onto the pad rail and the ring. TopMetal1 and TopMetal2 wider
than 30 um need slits (the PDK's rule Slt.c), so each join is drawn as strips
of at most 28 um, 5 um apart. A gap never crosses one of the ring generator's
own pad straps, which would leave a notch under the minimum spacing. Beside a
TopMetal2 line wider than 5 um, over a parallel run of more than 50 um, the
PDK's rule TM2.bR asks for 5 um of space, so the two 13 um rings stand 5 um
apart. The project step ``make tm2-space`` measures the rule on the final GDS.

The grid is given in the following table. Pitches are per VDD/VSS pair, and
offsets are from the core edge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 14 28

   * - Part
     - Layer
     - Width (um)
     - Pitch (um)
     - Joins
   * - Core ring, 3 um from the core, 5 um spacing, VDD outer
     - TopMetal1 east and west, TopMetal2 north and south
     - 13.0
     - 
     - Via stacks to every followpin on the east and west sides
   * - Pad joins, one per supply pad, 3 um or more from the other net
     - TopMetal2 (VDD), TopMetal1 or TopMetal2 (VSS)
     - strips of 13 to 28, 5 um apart
     - 
     - TopVia2 arrays of 10 x 10 um (5 x 5 cuts) every 12 um
   * - Ring to pad rails, east and west
     - TopMetal2
     - 8.0
     - 
     - Placed by the ring generator
   * - Core straps, vertical, offset 20
     - TopMetal1
     - 6.0
     - 75.6
     - Via stack to every followpin
   * - Core straps, horizontal, offset 20
     - TopMetal2
     - 12.0
     - 75.6
     - TopVia2 array at every TopMetal1 crossing (3 x 6 cuts)
   * - Followpins
     - Metal1
     - 0.44
     - 3.78
     - 
   * - Line SRAM straps, offset 6
     - Metal5
     - 2.4
     - 20.0
     - Via4 to the macro's Metal4 pins, TopVia1 to TopMetal1
   * - Coefficient SRAM straps, offset 4
     - TopMetal1
     - 4.0
     - 16.0
     - Via stack to the macro's Metal4 pins, TopVia2 to TopMetal2

Static IR drop must stay within 2% of 1.2 V on each rail at 1.25 times the
power-virus power. Drop is linear in current, so at the simulated virus power
each rail is held to 2% / 1.25 = 1.6%, which is 19.2 mV. The chip is one flat
level, so the whole budget belongs to it. The budget is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part
     - Drop (mV)
   * - Pads and their joins to the ring
     - 3
   * - Core ring
     - 5
   * - TopMetal1 and TopMetal2 mesh
     - 6
   * - Local straps, vias and rails
     - 5
   * - Total (limit 19.2)
     - 19

The grid of the table above was solved on the routed layout of run 06, with
that run's instance powers and bond-pad sources, before the layout was rebuilt
on it. Its worst drops below are therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Load
     - VDD, run 06 grid (mV)
     - VSS, run 06 grid (mV)
     - VDD, this grid (mV)
     - VSS, this grid (mV)
   * - Power virus
     - 7.21
     - 6.18
     - 3.47
     - 3.32
   * - busy1440
     - 8.09
     - 6.90
     - 3.84
     - 3.76

The rebuilt layout measured 3.32 mV on VDD and 3.46 mV on VSS at virus power
in sign-off (run 10). The line memory and filters draw most of the current at
the center, but the drop there was set by the pad joins and the ring, so the
straps stay uniform. Where the grid needs more, it is added on TopMetal1 and
TopMetal2 first, because the Metal4 and Metal5 tracks carry the 64-bit
line-memory buses and the coefficient fan-out. Each hot spot region found in
the power-virus run is listed with its cause and fix, and with its drop before
and after.


6. Timing Budgets
=================

6.1 Kit Figures
---------------

The figures below are read from the PDK's Liberty at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -55 C for the SRAMs, -40 C for the cells
and pads), at 0.1 ns clock and data transition, 5 fF on SRAM outputs and
10 fF on flop outputs. Setup and hold are the larger of the rise and fall
values.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - 1024x32 2P SRAM clock to DOUT
     - 7.47
     - 2.75
   * - 64x64 1P SRAM clock to DOUT
     - 5.21
     - 1.91
   * - SRAM address setup / hold
     - -0.60 / 0.85
     - -0.18 / 0.34
   * - SRAM data setup / hold (2P; 1P)
     - -0.80 / 0.98; -0.77 / 0.99
     - -0.20 / 0.33; -0.20 / 0.34
   * - SRAM MEN and WEN setup / hold
     - 0.45 / 0.38
     - 0.20 / 0.17
   * - sg13g2_dfrbp_1 clock to Q, setup / hold
     - 0.38, 0.21 / -0.06
     - 0.17, 0.08 / -0.03
   * - sg13g2_sdfrbp_1 clock to Q, setup
     - 0.38, 0.35
     - 0.17, 0.14
   * - sg13g2_dlygate4sd3_1 delay
     - 0.64
     - 0.29
   * - sg13g2_IOPadIn, rise / fall (0.12 ns to 1.2 ns edge at the pad)
     - 0.14 / 0.69 to 1.19
     - 0.06 / 0.30 to 0.86
   * - sg13g2_IOPadOut30mA into 10 pF, rise / fall
     - 4.11 / 3.91
     - 1.83 / 1.46

6.2 Path Budgets
----------------

Each budget below is derived at a 10 ns period with 0.3 ns setup uncertainty
and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Path
     - Derivation
     - Consequence
   * - Line SRAM to its read register
     - 10 - 0.3 - 1.05 x 7.47 - 0.21 = 1.65 ns for clock skew and wire
     - Register within about 150 um of the DOUT pins, no logic before it
   * - Coefficient SRAM to its register
     - 10 - 0.3 - 1.05 x 5.21 - 0.21 = 4.0 ns
     - Registered at the SRAM, fanned out to the multipliers in the next
       cycle
   * - Class loop
     - 10 - 0.3 - 0.38 - 0.21 = 9.1 ns from the state registers back to
       them. Into the SRAM address pins 10 - 0.3 - 0.38 + 0.60 = 9.9 ns, less
       about 0.6 ns of hold repair on those pins.
     - The loop cannot be pipelined, so the class decision sits against the
       coefficient SRAM pins
   * - SRAM input hold
     - Address needs 0.85 + 0.05 - 0.35 = 0.55 ns more delay and data 0.68 ns
       at the slow corner, 0.23 ns at the fast corner
     - One or two delay cells on each SRAM input, repaired at both corners
   * - Input bus setup
     - The port delays count from the clk_vin edge at its port, and the
       board driver and input pad (port to the pad's core pin) take 1.06 to
       1.19 ns on a rising edge and up to 2.35 ns on a falling one at the
       slow corner (0.43 to 0.97 ns at the fast). 10 - 0.3 - 0.34 + 1.06 -
       6.5 - 2.35 = 1.6 ns is left at the slow corner, plus the clk_vin tree
       T, for wire and hold delay
     - Capture registers beside the input pads
   * - Input bus hold
     - In func, 1.0 + 1.06 - 1.19 - 0.05 = 0.82 ns at the slow corner (0.89
       ns at the fast), less the register's hold time, is left for the
       clk_vin tree T from the pad's core pin, and the rest of T is made up
       by hold delay. In shift the capture registers are clocked through the
       clk_core pad and tree, which reach the clk_vin multiplexer about 0.7
       ns later than clk_vin does at the slow corner (0.3 ns at the fast), so
       shift needs about T - 0.1 ns of hold delay at the slow corner.
     - The window sets no insertion limit on the tree, because T widens the
       setup window and the hold delay alike. At the slow corner 1.6 + T -
       (T - 0.1) = 1.7 ns is left for wire and 5% OCV, and OCV on the tree
       and on its hold delay takes about 0.1 ns of it per ns of tree. The
       tree is budgeted at 2.0 ns at the slow corner, with the capture
       registers within 0.3 ns of one another. At the fast corner the tree
       and the delay cells both shrink to about 0.43 of their slow delay, so
       the delay chosen at the slow corner also holds there.
   * - Scan inputs
     - The vin_r pins also feed the first register of each scan chain,
       which is the capture register of the same pin, on clk_vin (section
       11.1). In func and bist that path carries no data, because scan_en
       is 0, and it is timed as the register's data input is, against the
       bus's input delays. In shift the register is clocked about 3.0 ns
       after the clk_core port, so 3.0 + 0.05 - 0.26 - 1.0 - 0.24 = 1.55 ns
       of wire and delay is needed there for hold, and setup leaves 40 - 10
       - 0.3 = 29.7 ns plus the clk_core latency
     - Each scan input path has at least 1.55 ns of wire and delay at the
       slow corner, set by shift hold alone, and no fill beside the clock
       wires (section 4.4)
   * - Output bus setup
     - Data and clk_vout pass identical pads, so 10 - 4.5 - 0.3 = 5.2 ns is
       left for clock to Q, wire and leaf skew
     - Output registers beside the east and south pads on the clk_vout leaf
   * - Output bus hold
     - At the fast corner the pad's falling data edge (1.46 ns) beats its
       rising clock edge (1.83 ns): 1.05 x 1.83 + 0.05 - 0.95 x (0.16 + 1.46)
       = 0.43 ns short
     - About 0.45 ns of delay on each output between register and pad
   * - SPI input
     - A mode 0 master changes spi_cs_n and spi_mosi on the falling edge, and
       the input delay counts from it, so 25 - 20 - 0.3 = 4.7 ns is left for
       setup. The minimum input delay is 0 ns.
     - Hold repair on spi_mosi and spi_cs_n covers the clk_spi latency
   * - SPI output
     - spi_miso launched on the rising edge leaves 29.7 ns for 4.6 ns of
       clock pad, clock to Q and 10 pF pad plus the clk_spi latency
     - Launching on the falling edge would leave 4.7 ns, too little


7. Supported Input Timings
==========================

7.1 Line-Memory Rule
--------------------

An input timing is supported when it is 320 to 2,048 pixels wide and 180 to
1,200 lines high, its pixel clock is 20 MHz to 100 MHz, its line period is at
most 65,535 core cycles, its vertical blanking is shorter than 50 ms, and the
rule below accepts it. Times are in core cycles. W and H are IN_WIDTH and
IN_HEIGHT, A is the input active time (line start to the last pixel written),
P the input line period, and T = 1600 + OUT_HBLANK the shortest output line.

The writer and the reader set further limits, which the hardware does not
check:

* IN_WIDTH must not exceed 2,048, because wider lines wrap the SRAM word
  address.
* IN_HEIGHT must not exceed 2,047, because the writer counts lines with 11
  bits.
* Each input line, together with the gap before the next line, must take at
  least 8 core cycles at the FIFO output.
* H_STEP must stay below 2.0 (0x8000), because the reader's window advances
  by at most two columns for each output pixel.

The line memory is a ring of R lines, with R = 8 for W up to 1,024 and R = 4
above. Output line k reads input lines m - 1 to m + 2 (section 8.3). With
L = clampl(m + 2) being written, it may start when the writer is far enough
ahead on line L (lead) and will not overwrite line clampl(m - 1) before it has
been read (reuse). Both conditions are given in section 9. Counted from the
start of line L, the lead holds from ``max(0, A - 1600) + 48`` and the reuse
holds until ``(R - 3) x P + min(0, A - 1600) - 48``, so the start window is::

   window = (R - 3) x P - |A - 1600| - 96

For R = 4 this is ``P - |A - 16 us|`` less the two 48-cycle margins.

An output line takes at least T cycles, so the n output lines that share one
m (n = ceil(900 / H) at most) start at least T apart. When (900 / H) x T
exceeds P, the output falls behind by the difference on each input line. A
timing is accepted when each output line of a frame starts inside its
window, counting the lag carried from earlier lines, and when the output's
vertical blanking (OUT_VFP + OUT_VSYNC lines of OUT_HTOTAL) ends inside the
window of line 0 of the next frame. The lag must also leave line 899 ended
before the next input frame start. The reference model evaluates the rule with
the reset values of the panel registers and the centered scaling registers
(H_INIT and V_INIT equal to (step - 1.0) / 2, rounded down).

7.2 Worked Examples
-------------------

1280x720 at 60 Hz (74.25 MHz, 1,650 x 750 total). W > 1,024, so R = 4.
P = 1,650 / 74.25 MHz = 22.22 us, about 2,222 cycles, and A = 1,280 / 74.25 MHz,
about 1,724 cycles. The window runs from 172 to 2,174 cycles after the start
of line L, 2,002 cycles (20.02 us) wide. V_STEP is 0.8, so every fourth input
line carries two output lines on one m. The second starts 1,664 cycles after
the first, at 1,836, which leaves 338 cycles. The output needs
1.25 x 1,664 = 2,080 of each 2,222 cycles, so no lag builds up.

1920x1080 at 60 Hz (148.5 MHz, 2,200 x 1,125 total) is not supported. Its
pixel clock is above 100 MHz, and the core, reading one FIFO entry per cycle,
would overflow the 16-entry FIFO after about 50 pixels of each line. The
window itself would pass, with P = 1,481.5, A = 1,292.9 and a window of 1,078
cycles for at most one output line on one m. The same picture at 30 Hz
(74.25 MHz) is supported, with P = 2,963, A = 2,586 and a window of 1,881
cycles starting at 1,034.

The virus timing is 320 x 180 at 100 MHz with 8,250 x 200 total (16.5 ms a
frame). W <= 1,024, so R = 8. P = 8,250 and A = 320, so the window is
5 x 8,250 - 1,280 - 96 = 39,874 cycles. V_STEP is 0.2, so five output lines
share one m and take 5 x 1,664 = 8,320 cycles, 70 more than P. The lag grows
by 70 cycles on each input line, to at most 180 x 70 = 12,600 cycles in a
frame, which stays inside the window, and the 20 blank input lines recover
it. With the centered V_INIT of -0.4 (0xE666), the first output line needs
input line 1 and starts about 8,300 cycles after the input frame start.

7.3 Timing Table
----------------

The timings below are supported and pass the rule in the reference model. A,
P, window and slack are in whole core cycles, and slack is the least reuse
margin at a line start. The listed A exceeds the A that the scheduler measures
(register IN_ACTIVE) by up to one input pixel period, rounded up to whole core
cycles. The bench cases use the timings marked with their names.

.. list-table::
   :header-rows: 1
   :widths: 26 11 15 6 9 9 12 12

   * - Timing
     - Pixel clock (MHz)
     - Total
     - R
     - A
     - P
     - Window
     - Slack
   * - 640x480 at 20 MHz
     - 20
     - 800 x 525
     - 8
     - 3,196
     - 4,000
     - 18,308
     - 16,644
   * - 640x480 at 60 Hz
     - 25.175
     - 800 x 525
     - 8
     - 2,539
     - 3,178
     - 14,855
     - 12,284
   * - 800x600 at 60 Hz
     - 40
     - 1,056 x 628
     - 8
     - 1,999
     - 2,640
     - 12,705
     - 11,041
   * - 1024x768 at 60 Hz
     - 65
     - 1,344 x 806
     - 8
     - 1,575
     - 2,068
     - 10,219
     - 8,550
   * - 1280x720 at 60 Hz
     - 74.25
     - 1,650 x 750
     - 4
     - 1,723
     - 2,223
     - 2,004
     - 338
   * - 1280x1024 at 60 Hz, reduced blanking
     - 91
     - 1,440 x 1,054
     - 4
     - 1,406
     - 1,583
     - 1,293
     - 721
   * - 1366x768 at 60 Hz
     - 85.5
     - 1,792 x 798
     - 4
     - 1,598
     - 2,096
     - 1,998
     - 333
   * - 1440x810 at 90 MHz
     - 90
     - 1,760 x 836
     - 4
     - 1,600
     - 1,956
     - 1,860
     - 195
   * - 1440x810 at 100 MHz (busy1440)
     - 100
     - 2,080 x 840
     - 4
     - 1,440
     - 2,080
     - 1,824
     - 160
   * - 1440x900 at 60 Hz, reduced blanking
     - 88.75
     - 1,600 x 926
     - 4
     - 1,623
     - 1,803
     - 1,684
     - 1,684
   * - 1600x900 at 60 Hz, reduced blanking
     - 97.75
     - 1,760 x 926
     - 4
     - 1,637
     - 1,801
     - 1,668
     - 1,667
   * - 1600x900 at 100 MHz (full1600)
     - 100
     - 1,760 x 926
     - 4
     - 1,600
     - 1,760
     - 1,664
     - 1,664
   * - 1680x1050 at 100 MHz
     - 100
     - 1,840 x 1,080
     - 4
     - 1,680
     - 1,840
     - 1,664
     - 1,664
   * - 1920x1080 at 30 Hz
     - 74.25
     - 2,200 x 1,125
     - 4
     - 2,586
     - 2,963
     - 1,881
     - 1,881
   * - 1920x1080 at 100 MHz
     - 100
     - 2,200 x 1,125
     - 4
     - 1,920
     - 2,200
     - 1,784
     - 1,784
   * - 1920x1200 at 100 MHz
     - 100
     - 2,080 x 1,235
     - 4
     - 1,920
     - 2,080
     - 1,664
     - 1,664
   * - 2048x1152 at 100 MHz
     - 100
     - 2,250 x 1,200
     - 4
     - 2,048
     - 2,250
     - 1,706
     - 1,706
   * - 2048x1200 at 100 MHz (wide2048)
     - 100
     - 2,208 x 1,235
     - 4
     - 2,048
     - 2,208
     - 1,664
     - 1,664
   * - 320x180 at 100 MHz (virus)
     - 100
     - 8,250 x 200
     - 8
     - 320
     - 8,250
     - 39,874
     - 20,758

The standard timings 1280x1024 at 60 Hz (108 MHz), 1440x900 at 60 Hz
(106.5 MHz), 1680x1050 at 60 Hz with reduced blanking (119 MHz), 1920x1080 at
60 Hz (148.5 MHz), 1920x1200 at 60 Hz with reduced blanking (154 MHz) and
2048x1152 at 60 Hz with reduced blanking (162 MHz) are not supported, because
their pixel clocks are above 100 MHz.


8. Data Path Algorithm
======================

This section is bit exact, and the reference model implements it as written.
W = IN_WIDTH and H = IN_HEIGHT are the values shadowed at the input frame
start. The output is 1600 x 900. Divisions and shifts of signed values round
toward minus infinity, and ``>>>`` is an arithmetic shift.

8.1 Input and FIFO
------------------

vin_capture registers the pins on clk_vin and makes an entry
{sof, sol, R[7:0], G[7:0], B[7:0]} for each pixel with vin_de high. sol marks
the first DE pixel of a line. sof marks the sol of the first line after a
rising edge of vin_vs, which must be high for at least one clk_vin cycle
between frames. vin_hs is not used. The FIFO carries only these entries and
the core reads one per cycle whenever one is available. A write into a full
FIFO drops the entry and sets STATUS.FIFO_OVF.

8.2 Writer and Classifier
-------------------------

Line n counts from 0 at the input frame start, and the pixels of a line are
numbered x = 0 to W - 1 in arrival order. Pixels beyond W - 1 and lines beyond
H - 1 are dropped. A pixel is classified once its right neighbor has arrived,
or at once when it is column W - 1. A line with fewer pixels leaves the rest of
its slot unchanged, and later lines read those old words as their line above.
Its last pixel is classified and written only when the next line starts, so the
writer never reports such a line as complete. A pixel is written up to 8
core cycles after its right neighbor arrives, so the next line can read a
line's first 8 pixels before they are written. The classifier keeps a copy
of each line's first 8 pixels and their tags, and the next line's reads of
those columns that the line above reached take their pixel and tag from it. Line n lives in slot pair
n mod 4, at base address 512 x (floor(n / 4) mod 2) when R = 8 and at base 0
when R = 4. Pixel x is in the SRAM of parity x mod 2 (SRAM index
2 x pair + parity) at word base + floor(x / 2), as [31:24] tag, [23:16] R,
[15:8] G, [7:0] B.

Luma is ``Y = (R + 2G + B + 2) >> 2``.

The window of pixel (n, x) is lines n - 3 to n and columns x - 1 to x + 1.
Column x - 1 < 0 is replaced by x, and column x + 1 > W - 1 by x. At the last
pixel x of a short line, column x + 1 is replaced by column x in every line,
as at column W - 1. A line n - i < 0 (i = 1 to 3) is replaced by line n, at
the same column. Primes below mark coordinates after these replacements. The
features are:

* eq, the number of the 11 non-center window pixels whose 24-bit RGB equals
  the center pixel's (0 to 11)
* run = 0 if x = 0 or P(n, x) != P(n, x - 1), else
  min(run(n, x - 1) + 1, 15)
* grad = max(\|Y(n, x+1') - Y(n, x-1')\|, \|Y(n, x) - Y(n-1', x)\|)
* ev = (grad >= CLS_GRAD) and ((eq >= CLS_EQ) or (run >= CLS_RUN))

Line hysteresis uses the tag above, which is the tag of line n - 1 at column x
read from the line memory, and is 0 for n = 0::

   conf = clamp(conf_above + (ev ? 1 : -1), 0, 7)
   text = text_above ? (conf >= 3) : (conf >= 5)
   tag  = {text, conf[2:0], grad[7:4]}

The pixel is written with its tag in one SRAM word.

8.3 Scaling Positions
---------------------

H_STEP and V_STEP are unsigned 2.14 values, and H_INIT and V_INIT are signed
2.14 values (16-bit two's complement). For output pixel j (0 to 1599) of output
line k (0 to 899), in exact integer arithmetic::

   xpos = H_INIT + j x H_STEP      c = floor(xpos / 2^14)   ph = (xpos >> 9) & 31
   ypos = V_INIT + k x V_STEP      m = floor(ypos / 2^14)   pv = (ypos >> 9) & 31

Columns are clamped with clampc(v) = min(max(v, 0), W - 1) and lines with
clampl(v) = min(max(v, 0), H - 1).

8.4 Class Decision
------------------

For each output pixel of a scaled line, votes is the number of text bits (tag
bit 7) set in the tags of lines clampl(m - 1), clampl(m), clampl(m + 1) and
clampl(m + 2) at column clampc(c), 0 to 4. The state is left, rs and cnt, all
0 at j = 0::

   score = votes + left + rs
   cls   = (score >= CLS_SHARP) ? 1 : 0          1 selects the sharp kernel
   left  <= cls
   cnt   <= (j mod 32 == 31) ? 0 : cnt + cls
   at j mod 32 == 31, with total = cnt + cls:
   rs    <= (total >= REG_HI) ? 1 : (total <= REG_LO) ? 0 : rs

The coefficient addresses are {cls, pv} for the vertical SRAM and {cls, ph}
for the horizontal SRAM, with cls in bit 5.

8.5 Filters
-----------

Tap t of a coefficient word is bits [10t+9:10t], signed 10-bit, with 1.0
equal to 256. The vertical filter uses taps 0 to 3 (cv) for lines
clampl(m - 1 + t). The horizontal filter uses taps 0 to H_TAPS - 1 (ch) for
columns c + off + t, with off = -((H_TAPS - 1) >> 1). For each color and
each column u used::

   S_v = sum over t of cv_t x P(clampl(m - 1 + t), clampc(u))
   V_u = clamp((S_v + 128) >>> 8, 0, 255)
   S_h = sum over t of ch_t x V_(c + off + t)
   out = clamp((S_h + 128) >>> 8, 0, 255)


9. Output Timing and Free Run
=============================

An active output line is 1600 cycles with vout_de high. Between lines the
horizontal blanking lasts at least OUT_HBLANK cycles, and vout_hs is high for
the first OUT_HSYNC cycles of each blanking. The panel runs in DE mode and
accepts the variable blanking, so the average output line time equals the
input line time divided by the vertical scale.

In locked mode output lines 0 to 899 are paced by the scheduler. After line
899 come OUT_VFP blank lines, then OUT_VSYNC lines with vout_vs high, then
blank lines until line 0 may start. Blank lines are OUT_HTOTAL cycles long,
and vout_hs is high for the first OUT_HSYNC cycles of each. OUT_VFP = 0 leaves
out the front porch, and OUT_VSYNC = 0 still gives one sync line. The output
frame start is the start of the vertical sync, and the panel timing registers
load there.

Line 0 needs an input frame start that the generator has seen outside free
run and not yet used. It begins no earlier than 16 cycles after the first
pixel of that frame is written, so that the scheduler sees the new frame. It
may begin inside a blank line once that line has run OUT_HBLANK - PROLOGUE
cycles, which keeps the blanking before it at OUT_HBLANK or longer.

The scheduler measures, on the writer's progress and in core cycles, A, P and
e. A runs from a line start to the writer's last pixel of that line, for the
last complete line. P runs between the last two line starts, so during line 0
of a frame it spans the vertical blanking. P is taken in the cycle after each
line start, so the decision taken on the state of the line-start cycle uses the
previous P. e counts the cycles since the current line start. A line start is
the cycle after the line's first pixel is written. A and P saturate at 65,535.
With n_w the line being written and L = clampl(m + 2), output line k may start
after its minimum blanking when both conditions hold:

* lead: L < n_w, or L = n_w and the line is complete, or L = n_w and
  e >= max(0, A - 1600) + 48
* reuse: with q = clampl(m - 1) + R - n_w, q >= 1 and
  q x P - e + min(0, A - 1600) >= 48, where q is limited to 15

The decision is taken on the writer's state of six cycles before, and the line
begins seven cycles after that state. The 48-cycle margins cover this delay.
While the reuse condition holds and the lead condition does not, the line
waits in its blanking.

If the reuse condition fails while the line waits, its window is missed. The
line is then output black (1600 pixels of 0 with vout_de high) and
STATUS.MISSED is set. While a line is read the reader also checks each column
fetch against the writer. Before pixel 0 the reader fetches the columns of the
first window, and then each column once, in the cycle whose window first holds
it (column c + 1, and column c as well where c advances by two), so nothing
ahead of the window is fetched and only these fetches are checked. The fetch
fails when line L has not been reached yet, or when L = n_w, the line is not
complete and the writer has written fewer than the highest column fetched plus
8 pixels. It also fails when the writer has passed line clampl(m - 1) + R, or
is in that line and has written more than the lowest column fetched less 4
pixels. On a failure the rest of the line is black and STATUS.MISSED is set.

An input frame start while the output is in lines 0 to 899, the blanking
between them included, ends the output frame and sets STATUS.FRAME_ABORT. A
line being output is finished black and keeps its 1600 cycles. Its reader
check fails against the new frame, and those failures do not set
STATUS.MISSED. A line still waiting in its blanking is not output. OUT_VFP
blank lines and OUT_VSYNC sync lines follow, and line 0 of the new frame
begins by the rule above.

The generator free-runs when CTRL.SCALER_EN is 0 or when the writer has
started no input line for 50 ms (5,000,000 core cycles, counted from the last
line start). After a data-path reset the time-out counts as expired until the
first input line starts. A free-run frame is
OUT_HTOTAL x OUT_VTOTAL cycles. vout_vs is high for its first OUT_VSYNC lines
and stays low for OUT_VSYNC = 0. vout_hs is high for the first OUT_HSYNC
cycles of each line. The active area of 1600 x 900 starts at line
OUT_VSYNC + OUT_VBP and pixel column OUT_HTOTAL - 1600 of each line and shows
the BG color. OUT_VFP is not used in free run.

Locked output turns to free run at the end of the active line in progress, or
at once in blanking, and the new free-run frame starts at its first line with
an output frame start. FRAME_ABORT is not set. After either reset the generator
starts in free run with an output frame start: the panel timing registers load
while the reset is applied. It leaves free run at the first input frame start
that comes with CTRL.SCALER_EN set, cutting the free-run frame short, and
outputs OUT_VSYNC sync lines and then blank lines until line 0 of that input
frame may begin. If line 0 could already begin when the sync lines end, every
line of that frame would start late, and with four lines in the ring some would
miss their windows. That input frame is then not output, and line 0 waits for
the next input frame start. This is judged in the last cycle of the sync lines,
and line 0 could already begin when the scheduler's decision for it is then
that it may start or that its window is missed. An input frame start inside the
free-run sync lines lets them run on as the locked frame's, so the sync pulse
keeps its length, and that frame is judged by the same rule at their end. It
also leaves free run at the end of a free-run frame when neither free-run
condition holds any more. STATUS.LOCKED is 1 whenever the generator is out of
free run, the sync and blank lines before line 0 included.

Outside the active area the RGB outputs are 0. In locked mode, black lines and
blanking are 0 as well.

9.1 6-bit Output (release 1.3)
------------------------------

Change request of release 1.3: the board maker's second-source panel is a
1600 x 900 LVDS panel with 6 bits a colour (18-bit), which Admiral-SCL drives
without banding. CTRL.OUT_6BIT (Admiral-SCL Interface Specification, section
3.1) selects it. With its copy at 0 the output is that of release 1.2, bit for
bit. With its copy at 1, each 8-bit colour value v that the output registers
take (scaled, BG or 0) is reduced to 6 bits by an ordered dither::

   t = (M[y mod 2][x mod 2] + F) mod 4,   M = [[0, 2], [3, 1]]  (row y, column x)
   d = min(63, (v + t) >> 2)
   vout_*[7:2] = d,   vout_*[1:0] = 0

* x is the pixel's column in its active line: 0 for the first cycle of the
  line with vout_de high, counted over the line's vout_de cycles (1600 in every
  line, black lines included).
* y is the line's index among the lines with vout_de high since the output
  frame start: 0 for the first such line. It equals the output line number in
  locked mode and the line of the active area in free run.
* F is a 2-bit frame count. The data-path reset clears it, and it counts up by
  one, modulo 4, at every output frame start as it reaches the output
  registers, the one that ends the reset included, so the first frame after a
  reset has F = 1.
* The output frame start reaches the output registers 12 core cycles after
  the frame start of section 9: the core cycle in which the output registers
  take the first cycle of the vertical sync, or in free run with OUT_VSYNC = 0
  the first cycle of the frame. The copy of OUT_6BIT is taken in that cycle
  (section 3.2 of the Interface Specification), so that no frame is mixed. The
  data-path reset clears the copy, and the frame start that ends the reset
  loads it again. Where locked output turns to free run inside its sync
  lines, the free-run frame starts while vout_vs stays high, so that frame
  start counts although vout_vs does not rise.

t takes each value 0 to 3 once in every 2 x 2 block of pixels and once at
each pixel over four consecutive frames, so an area or four frames of a flat
color v show v / 4 on average, in steps of a quarter code. The sum saturates
at the top code: v of 253 and above can give 63 where v + t reaches 256.
Black lines, blanking and the area outside the active area stay 0, since
(0 + t) >> 2 = 0. Throughput does not change: one output pixel per core cycle.


10. Power Virus and Busiest Modes
=================================

The power virus sets the grid load. It runs for less than 40,000 core cycles
with STRESS set, at the virus timing of section 7.2. STRESS enables every
port of every SRAM in every cycle, with a discarded read wherever no access is
needed (Admiral-SCL Interface Specification, section 6.1). Port B of a line
SRAM is idle only in a cycle in which a needed read meets port A on one word.
The input is a one-pixel checkerboard that inverts every pixel bit from pixel
to pixel and from line to line (pixel (x, n) is 0x5A3CC3 when x + n is even
and 0xA5C33C when it is odd). Scaling is 320 x 180 to 1600 x 900, the
largest upscale (H_STEP = V_STEP = 0x0CCD). The run prints the duty of each
SRAM port and fails below 95%, fails on any missed window, and prints the
figure pixels_per_cycle, scaled output pixels over core cycles within active
output lines, which must be at least 1.0. Power is taken at the typical corner
over its steady window. The virus keeps CTRL.OUT_6BIT clear. With it set
(plusarg +out_6bit, after a data-path reset, with the output checked as
6-bit) the dither of section 9.1 switches with every output pixel, but the
output registers' two low bits stand still, and the virus draws less in the
core as well as in the pads (run 20 of the run records: 169.0 mW against
183.5 mW, and 112.46 mW against 112.49 mW without the pads).

The virus keeps all SRAM ports busy, but its input path is idle for 96% of
each line and its filter data changes in only one cycle of five. Two legal
modes load the logic harder and are compared with it.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Case
     - Setting
     - Load
   * - full1600
     - 1600x900 at 100 MHz, 1:1 (H_STEP = V_STEP = 0x4000)
     - Input path busy 91% of each line
   * - busy1440
     - 1440x810 checkerboard at 100 MHz with STRESS (H_STEP = V_STEP = 0x399A)
     - Filter data changes in nine cycles of ten, input path busy 69%

The virus is not the busiest load. In the project's power comparison (run 07
of the run records, on the layout of run 06), busy1440 draws 219.0 mW in total
and 13.5 mW in the filters, against the virus's 183.1 mW and 8.5 mW. The grid
is still judged on the virus, because 1.25 times its power, 228.9 mW, exceeds
busy1440's total of 219.0 mW, and run 07 finds the IR drop of each workload at
its own power within the limit (busy1440: VDD 0.674% and VSS 0.575%, against
1.6%). The comparison also shows the power maps of the virus and of
busy1440.


11. Test
========

11.1 Scan
---------

Full scan covers all registers, in 8 chains balanced within 10 flops.
Chain k (0 to 7) enters at the core side of the vin_r[k] pad and leaves at
vout_r[k] through a multiplexer that shift mode selects. In shift mode the
clk_vin and clk_spi domains run on clk_core, the reset synchronizers pass
rst_n through, and the soft resets and the spi_cs_n clear are held inactive,
so a shifted pattern cannot clear a chain. The SRAM contents are not scanned.

The chains are stitched after global placement, in an order computed from
the placed positions. The first register of chain k is the capture register
of vin_r[k], which sits beside that pad, and its last is the output register
of vout_r[k], which sits beside the shift multiplexer. The input pads lie on
the north edge and the output pads on the south and east edges, so every
chain crosses the core from north to south. The order is built in three
steps:

1. Each flop joins the chain whose straight line between its first and last
   register passes nearest. A price on each chain is raised while it holds
   more than its share, until every chain holds 638 or 639 flops.
2. Each chain runs through its flops in strips 40 um high from the north,
   each strip from the end nearer the strip before.
3. Any stretch of a chain whose reversal shortens it is reversed, and a flop
   moves to another chain where it adds less wire than it saves, with every
   chain kept within 3 flops of its share. These moves repeat until none is
   left. Wire over 400 um in one hop counts 11 times in them, so that the
   moves fill long hops with flops on the way.

The floorplan check holds the stitched chains to the limits below, on the
placed and on the routed layout. Distances are Manhattan, between cell
centres. The longest hops leave the capture registers on the north edge and
enter the output registers of vout_r[4] to vout_r[7] on the south edge,
because the line SRAMs next to both hold no flops. The nearest flop of
another chain is 0.6 mm from the output registers of vout_r[6] and vout_r[7].

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
   * - Head register from the core side of its scan input pad
     - 100 um
   * - Tail register from its shift multiplexer
     - 100 um
   * - Flop-to-flop wiring of all chains
     - 120 mm
   * - Longest flop-to-flop hop
     - 1.5 mm

11.2 Clock Gating
-----------------

Registers that load only on an enable are clocked through the ``clock_gate``
wrapper of sg13g2_slgcp_1. Its test enable is scan_en, so gated registers
shift in shift mode.

11.3 Memory BIST
----------------

``mbist`` runs March C- on all words of the ten SRAMs through their BIST
ports, one operation per cycle, first with the all-0 background (b = 0) and
then with the all-1 background (b = 1)::

   ⇑(w b) ⇑(r b, w ~b) ⇑(r ~b, w b) ⇓(r b, w ~b) ⇓(r ~b, w b) ⇑(r b)

The elements step through the 1,024 line-SRAM addresses, and the coefficient
SRAMs take part in the steps on addresses 0 to 63, in the same order. On the
two-port SRAMs port A performs the writes and reads. In each read cycle port B
reads the word that port A finished in the step before and checks that it
holds the value last written, so the two ports never address one word in the
same cycle. Read data are compared two cycles after the access, and a mismatch
sets the SRAM's bit of the fail map one cycle after the compare. A run leaves all ones in every
SRAM, so coefficients must be written again after it.

In bist mode a run starts in the first cycle after the core reset ends. In
func mode writing CTRL.BIST_START starts one. The data path should then be
idle (SCALER_EN = 0), which the hardware does not enforce. BIST_START is
ignored in bist mode and while a run is in progress. Results are in
BIST_STATUS and, in bist mode, on vout_de and vout_hs.

BIST_EN is one clk_core register in ``mbist``, and no SRAM is accessed in the
two cycles on either side of its change (the PDK's SRAM datasheet, section
Operation Tables, asks for one). ``mem_hold`` blocks every functional SRAM
enable, STRESS accesses included, at the SRAM pins. A run follows the sequence
below, in clk_core cycles counted from the cycle in which the start pulse is
seen.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 1
     - ``mem_hold`` high, RUNNING set, DONE, FAIL and the fail map cleared
   * - 3
     - BIST_EN high
   * - 6
     - First march access at the SRAM pins
   * - 20,485
     - Last march access
   * - 20,488
     - BIST_EN low, last compare done
   * - 20,490
     - ``mem_hold`` low, RUNNING cleared, DONE set

The two-cycle rule on BIST_EN holds from the end of the first rst_n pulse
after power-up. Until rst_n is first low, every register holds an arbitrary
value, so the SRAM pins can show any sequence, BIST_EN changes beside
accesses included. No result depends on that time, because the SRAM contents
are undefined after power-up anyway. While rst_n is low, BIST_EN and the
memory enables of both pin sets of every SRAM port are 0, because every
register that drives them clears asynchronously with rst_n. Address and data
pins may keep other values. An rst_n during a BIST run clears BIST_EN within
two cycles of the last march access and so breaks the rule. The run is then
lost and the contents of every SRAM are undefined, so the coefficients must be
written again, as after a completed run. Nor does the rule hold in shift mode
with scan_en high: the chains shift through the registers that drive BIST_EN
and the memory enables, so the SRAMs are accessed during shift, beside
BIST_EN changes too, and their contents are undefined after a scan test.
A scan test takes the SRAM outputs as unknown, as it must anyway, since the
SRAM contents are not scanned (section 11.1). Gating the enables in shift
mode would stop these accesses; the design does not gate them.
