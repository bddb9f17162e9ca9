..
   ==========================================================================
   interface.rst  Admiral-SCL ports, SPI frames and registers
   ==========================================================================

=====================================
Admiral-SCL Interface Specification
=====================================

Admiral-SCL sits between a DVI receiver and the LVDS transmitter of a
1600 x 900 panel, with a board controller on its SPI port. It has 65 signal
pads and 18 supply pads. Sections of the Admiral-SCL Specification are cited
here as "specification section N".


1. Ports
========

The signal ports are listed below. All inputs use sg13g2_IOPadIn through the
``pad_in`` wrapper, and all outputs use sg13g2_IOPadOut30mA through
``pad_out``. The Side column gives the sides that the specification allows
for each port, and the Admiral-SCL Pad Order gives the side and position of
every pad.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 9 12 11 38

   * - Name
     - Dir
     - Width
     - Pad
     - Side
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     - In
     - South
     -
     - Core clock, 100 MHz
   * - rst_n
     - in
     - 1
     - In
     - North
     - none
     - Reset, active low, asserts asynchronously
   * - clk_vin
     - in
     - 1
     - In
     - West
     -
     - Input pixel clock, 20 MHz to 100 MHz
   * - vin_r, vin_g, vin_b
     - in
     - 8 each
     - In
     - West, north
     - clk_vin
     - Input RGB. vin_r[k] is the scan input of chain k in shift mode.
   * - vin_de
     - in
     - 1
     - In
     - West, north
     - clk_vin
     - Data enable, active high
   * - vin_hs
     - in
     - 1
     - In
     - West, north
     - clk_vin
     - Horizontal sync, not used
   * - vin_vs
     - in
     - 1
     - In
     - West, north
     - clk_vin
     - Vertical sync, active high. Its rising edge marks the next line as a
       frame start.
   * - clk_vout
     - out
     - 1
     - Out
     - East
     -
     - clk_core forwarded to the panel
   * - vout_r, vout_g, vout_b
     - out
     - 8 each
     - Out
     - East, south
     - clk_vout
     - Output RGB. vout_r[k] is the scan output of chain k in shift mode.
   * - vout_de
     - out
     - 1
     - Out
     - East, south
     - clk_vout
     - Data enable. BIST done in bist mode.
   * - vout_hs
     - out
     - 1
     - Out
     - East, south
     - clk_vout
     - Horizontal sync, active high. BIST fail in bist mode.
   * - vout_vs
     - out
     - 1
     - Out
     - East, south
     - clk_vout
     - Vertical sync, active high
   * - clk_spi
     - in
     - 1
     - In
     - North
     -
     - SPI clock, 20 MHz or less, low when idle
   * - spi_cs_n
     - in
     - 1
     - In
     - North
     - clk_spi
     - Chip select, active low
   * - spi_mosi
     - in
     - 1
     - In
     - North
     - clk_spi
     - Serial data in
   * - spi_miso
     - out
     - 1
     - Out
     - North
     - clk_spi
     - Serial data out, 0 outside read data bits
   * - test_mode
     - in
     - 2
     - In
     - South
     - static
     - 00 func, 01 shift, 10 bist, 11 func
   * - scan_en
     - in
     - 1
     - In
     - South
     - clk_core
     - Scan enable, held at 0 in func and bist mode

The supply pads are spread as follows. A side holds at most 30 pads. The
pad-order generator checks these rules and the sides above against the flow
settings (Admiral-SCL Pad Order, section 7).

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Supply
     - Pad cell
     - Count
     - Voltage
     - Placement
   * - VDD
     - sg13g2_IOPadVdd
     - 5
     - 1.2 V
     - One near the middle of each side, a second on the north
   * - VSS
     - sg13g2_IOPadVss
     - 5
     - 0 V
     - Beside each VDD pad
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - 4
     - 3.3 V
     - Two on the east, one among the south outputs, one on the west
   * - IOVSS
     - sg13g2_IOPadIOVss
     - 4
     - 0 V
     - Beside each IOVDD pad

The core supply is timed at 1.08 V and 1.32 V and the IO supply at 3.0 V and
3.6 V (the PDK's slow and fast IO libraries).

1.1 Pin Timing
--------------

The pin timing below is what the chip is constrained and signed off to in
func and bist mode. Delays are external, measured at the pads from the rising
edge of the reference clock unless the table names the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 20 18

   * - Pins
     - Reference
     - Input delay (ns)
     - Output delay (ns)
     - Load
   * - vin_*
     - clk_vin
     - 1.0 to 6.5
     -
     -
   * - vout_*
     - clk_vout
     -
     - 0 to 4.5
     - 10 pF
   * - spi_cs_n, spi_mosi
     - clk_spi falling
     - 0 to 20
     -
     -
   * - spi_miso
     - clk_spi
     -
     - 0 to 20
     - 10 pF

The input bus is sampled on the rising edge of clk_vin and may change from
1.0 ns to 6.5 ns after it. The output bus changes after the rising edge of
clk_vout and settles within 5.5 ns. A mode 0 master changes spi_cs_n and
spi_mosi on the falling clk_spi edge, and they must settle within 20 ns of
it. spi_miso changes after the rising clk_spi edge and settles within 30 ns.
Pixel buses are described in specification sections 8.1 and 9.

rst_n asserts asynchronously, and the path from its pad to every register
that it releases is held within 10 ns. test_mode is static and changes only
while rst_n is low.

In shift mode every pin is timed against clk_core at 40 ns. vin_*, spi_cs_n,
spi_mosi and scan_en may change from 1.0 ns to 10.0 ns after its rising edge,
and vout_* and spi_miso are valid from 10 ns before the next rising edge.


2. SPI Frames
=============

2.1 Frame Format
----------------

The SPI port works in mode 0 (clk_spi idle low), MSB first. spi_mosi is
sampled on the rising edge of clk_spi. spi_miso changes on the rising edge,
one full period before the master samples it, because a launch on the falling
edge would leave only 4.7 ns for the output path (specification section
6.2). A frame starts when spi_cs_n falls and ends when it rises. Edges are
counted from 1 at the first rising edge of the frame.

A write frame has 24 edges. It may continue in bursts of 16 edges, each
writing the next address. After COEF_DATA3 (0x24) the next address is
COEF_DATA0 (0x21), and after 0x7F it is 0x00. The word is taken on the last
edge of each word.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Edge
     - spi_mosi
     - Action
   * - 1
     - 0 (write)
     -
   * - 2 to 8
     - Address A[6:0]
     -
   * - 9 to 24
     - Data D[15:0]
     - Edge 24 loads the holding register and flips the request toggle
   * - 25 to 40
     - D[15:0] for the next address
     - Edge 40 loads and flips again
   * - 41 onward
     - One word per 16 edges
     - Each word loads on its last edge

A read frame has 32 edges: the address, 8 turnaround edges and 16 data bits.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Edge
     - spi_mosi
     - spi_miso after the edge
     - Action
   * - 1
     - 1 (read)
     - 0
     -
   * - 2 to 8
     - Address A[6:0]
     - 0
     - Edge 8 flips the request toggle
   * - 9 to 15
     - Ignored
     - 0
     - Turnaround
   * - 16
     - Ignored
     - D15
     - Last turnaround edge, D15 launched
   * - 17 to 31
     - Ignored
     - D14 to D0
     - At edge e the master samples D(32 - e) and the chip launches
       D(31 - e)
   * - 32
     - Ignored
     - 0
     - The master samples D0
   * - After 32
     - Ignored
     - 0
     - No further access

2.2 Frame Rules
---------------

In func and bist mode spi_cs_n high clears the bit counter, both shift registers, the
read flag and the burst address, but not the holding register or the request
toggle. The core acts on a change of the toggle seen through its synchronizer.
A write takes effect, and a read takes the register's value, at the third or
fourth clk_core edge after the SPI edge, and no acknowledge is needed. The 8
turnaround edges of a read (400 ns at 20 MHz) leave room for the request to
cross and the data to return. At edge 16 the slave loads the response only if
the core has answered this request, and sends 0 otherwise, for example with
clk_core stopped. Reads have no side effects.

rst_n clears the holding register, the toggles, both shift registers and a
frame-enable flag. It clears the bit counter only while spi_cs_n is high. A
frame is accepted when its first clk_spi edge comes after rst_n rose, with the
bit counter cleared. The rest of a frame that rst_n cut is ignored until
spi_cs_n rises, and spi_miso stays 0. The delay from rst_n to the first frame
and the time spi_cs_n stays high between frames are given in section 5.2.

In shift mode the SPI logic runs on clk_core, and spi_cs_n clears it only
while rst_n is low, so that a shifted pattern cannot clear the SPI flops. If
spi_cs_n is low from the last clk_core edge before rst_n rises until the
release, the logic ignores every edge until the next reset, and spi_miso stays
0. Otherwise it takes one bit on each rising clk_core edge from the release,
whatever spi_cs_n does, until the next reset. A frame is therefore decoded in
shift mode only when spi_cs_n falls after the last clk_core edge before rst_n
rises and before the first edge after the release.

A write frame that ends before edge 24 writes nothing. A burst that ends
inside a word writes the complete words before it. A read frame that ends
early returns nothing and changes nothing.


3. Registers
============

3.1 Register Map
----------------

Registers are 16 bits wide at 7-bit addresses. Unlisted addresses and
unlisted bits read 0 and ignore writes, and writes to RO fields are ignored.
CLS_THRESH resets to 0x3044 and CLS_REGION to 0x08A3. Access is RW (read and
write), RO (read only), W1C (write 1 to clear) or WS (write 1 to start, reads
0). Fields marked "only in func mode" are stored and read back in every mode
but act only while test_mode is 00 or 11. Reset values are those after rst_n,
and section 5.1 gives which fields a soft reset clears.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 8 10 8 36

   * - Addr
     - Register
     - Field
     - Bits
     - Reset
     - Access
     - Takes effect
   * - 0x00
     - ID
     - ID
     - 15:0
     - 0xAD51
     - RO
     -
   * - 0x01
     - CTRL
     - SCALER_EN
     - 0
     - 0
     - RW
     - At once
   * -
     -
     - STRESS
     - 1
     - 0
     - RW
     - At once
   * -
     -
     - SOFT_RST_VIN
     - 2
     - 0
     - RW
     - At once, only in func mode
   * -
     -
     - SOFT_RST_DP
     - 3
     - 0
     - RW
     - At once, only in func mode
   * -
     -
     - BIST_START
     - 4
     - 0
     - WS
     - At once, only in func mode
   * -
     -
     - OUT_6BIT
     - 5
     - 0
     - RW
     - Output frame start at the output registers (section 3.2); release 1.3
   * - 0x02
     - STATUS
     - MISSED
     - 0
     - 0
     - W1C
     -
   * -
     -
     - COEF_DROP
     - 1
     - 0
     - W1C
     -
   * -
     -
     - FIFO_OVF
     - 2
     - 0
     - W1C
     -
   * -
     -
     - FRAME_ABORT
     - 3
     - 0
     - W1C
     -
   * -
     -
     - COEF_PENDING
     - 4
     - 0
     - RO
     -
   * -
     -
     - LOCKED
     - 5
     - 0
     - RO
     -
   * - 0x03
     - BIST_STATUS
     - DONE, FAIL, fail map, RUNNING
     - 12:0
     - 0
     - RO
     - Section 4.2
   * - 0x04
     - IN_WIDTH
     - Input width, 320 to 2048
     - 11:0
     - 1024
     - RW
     - Input frame start
   * - 0x05
     - IN_HEIGHT
     - Input height, 180 to 1200
     - 11:0
     - 768
     - RW
     - Input frame start
   * - 0x06
     - H_STEP
     - Unsigned 2.14, below 2.0
     - 15:0
     - 0x2000
     - RW
     - Input frame start
   * - 0x07
     - H_INIT
     - Signed 2.14
     - 15:0
     - 0
     - RW
     - Input frame start
   * - 0x08
     - V_STEP
     - Unsigned 2.14
     - 15:0
     - 0x2000
     - RW
     - Input frame start
   * - 0x09
     - V_INIT
     - Signed 2.14
     - 15:0
     - 0
     - RW
     - Input frame start
   * - 0x0A
     - CLS_THRESH
     - CLS_EQ
     - 3:0
     - 4
     - RW
     - Input frame start
   * -
     -
     - CLS_RUN
     - 7:4
     - 4
     - RW
     - Input frame start
   * -
     -
     - CLS_GRAD
     - 15:8
     - 48
     - RW
     - Input frame start
   * - 0x0B
     - CLS_REGION
     - CLS_SHARP
     - 2:0
     - 3
     - RW
     - Input frame start
   * -
     -
     - REG_HI
     - 7:3
     - 20
     - RW
     - Input frame start
   * -
     -
     - REG_LO
     - 12:8
     - 8
     - RW
     - Input frame start
   * - 0x10
     - OUT_HSYNC
     - Sync cycles of each blanking
     - 7:0
     - 32
     - RW
     - Output frame start
   * - 0x11
     - OUT_HBLANK
     - Minimum blanking, at least OUT_HSYNC + 8
     - 9:0
     - 64
     - RW
     - Output frame start
   * - 0x12
     - OUT_HTOTAL
     - Blank and free-run line length, at least 1600 + OUT_HBLANK
     - 11:0
     - 1760
     - RW
     - Output frame start
   * - 0x13
     - OUT_VSYNC
     - Sync lines, at least one in locked mode
     - 3:0
     - 3
     - RW
     - Output frame start
   * - 0x14
     - OUT_VBP
     - Free-run back porch lines
     - 5:0
     - 20
     - RW
     - Output frame start
   * - 0x15
     - OUT_VFP
     - Locked-mode front porch lines
     - 5:0
     - 3
     - RW
     - Output frame start
   * - 0x16
     - OUT_VTOTAL
     - Free-run frame lines, at least OUT_VSYNC + OUT_VBP + 900
     - 10:0
     - 926
     - RW
     - Output frame start
   * - 0x17
     - BG_RG
     - Background R, G
     - 15:8, 7:0
     - 0
     - RW
     - At once
   * - 0x18
     - BG_B
     - Background B
     - 7:0
     - 0
     - RW
     - At once
   * - 0x20
     - COEF_ADDR
     - SEL (0 vertical, 1 horizontal), WORD
     - 6, 5:0
     - 0
     - RW
     - At once, incremented by each COEF_DATA3 write
   * - 0x21 to 0x24
     - COEF_DATA0 to 3
     - Coefficient word bits [15:0] to [63:48]
     - 15:0
     - 0
     - RW
     - Writing COEF_DATA3 queues the word
   * - 0x30
     - IN_ACTIVE
     - Measured A, core cycles, saturating
     - 15:0
     - 0
     - RO
     -
   * - 0x31
     - IN_PERIOD
     - Measured P, core cycles, saturating
     - 15:0
     - 0xFFFF
     - RO
     -
   * - 0x32
     - IN_LINES
     - Lines written in the last complete input frame
     - 11:0
     - 0
     - RO
     -

3.2 Taking Effect
-----------------

Registers marked input frame start are copied to their shadows at the end of
the core cycle in which the frame's first pixel leaves the FIFO, and the whole
input frame and the output frame locked to it use the copies. Registers marked
output frame start are copied at the start of the vertical sync, in locked
mode and in free run, and in every core cycle while the data path is in reset
(rst_n or SOFT_RST_DP). Registers marked at once act from the core cycle after
the write reaches the core, except the soft resets, whose delays are given in
specification section 2. The shadow copies are cleared by rst_n only, so they
keep their values through both soft resets. A write that reaches the core in
the same cycle as a shadow load takes effect at the next frame start. Reads
return the programmed value of a register, not its shadow copy. A CTRL write
with BIST_START at 1 stores bits 5 and 3:0 as written.

CTRL.OUT_6BIT (release 1.3) selects 6-bit output with the ordered dither of
specification section 9.1. Its copy is taken 12 core cycles after each output
frame start, when that frame start reaches the output registers, and not while
the data path is in reset: the data-path reset clears the copy, and the frame
start that ends the reset loads it. A frame is thus never mixed. With the copy
at 1, vout_r, vout_g and vout_b carry 6 bits on [7:2], and [1:0] are 0.

3.3 Coefficient Access
----------------------

A coefficient word is written through COEF_ADDR and COEF_DATA0 to COEF_DATA3
(the word layout is in specification section 8.5). Writing COEF_DATA3 copies
the 64-bit word with SEL and WORD into a one-entry queue, and COEF_PENDING
reads 1 from the second core cycle after the write reaches the core. Each
COEF_DATA3 write, accepted or discarded, increments COEF_ADDR as one 7-bit
value. Word 63 of the vertical SRAM (0x3F) is therefore followed by word 0
of the horizontal SRAM (0x40), and 0x7F by 0x00. The queued word is written
into its SRAM in the first core cycle that reads no coefficient for an output
pixel and is not inside a BIST run, so outside active scaled output it is
written in the next cycle. COEF_PENDING then clears. A COEF_DATA3 write that
finds COEF_PENDING at 1, also in the cycle in which the queued word goes into
its SRAM, or that arrives while SOFT_RST_DP is in effect (set in func mode),
is discarded and sets COEF_DROP.

Software writes a word only when COEF_PENDING is 0. With SCALER_EN at 0 the
queue empties one core cycle after each write, so a burst at 20 MHz never
finds it full. During scaled output a queued word can wait for a whole active
line (16 us), which is longer than one SPI word. The coefficient SRAMs cannot
be read through SPI, and a BIST run overwrites them with all ones.


4. Status and BIST Results
==========================

4.1 Status
----------

The STATUS bits are set and cleared as follows. rst_n clears them all.
SOFT_RST_DP clears LOCKED, which follows the timing generator, and no soft
reset clears the other bits.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bit
     - Set when
     - Cleared by
   * - MISSED
     - A line is output black because its window was missed, or the reader's
       check failed other than against an input frame start
     - Writing 1
   * - COEF_DROP
     - A COEF_DATA3 write is discarded
     - Writing 1
   * - FIFO_OVF
     - An input entry is dropped because the FIFO is full
     - Writing 1
   * - FRAME_ABORT
     - An input frame start ends a locked output frame in lines 0 to 899
     - Writing 1
   * - COEF_PENDING
     - The coefficient queue holds a word
     - The write into the SRAM
   * - LOCKED
     - The timing generator leaves free run, so LOCKED is also 1 in the sync
       and blank lines before line 0
     - Free run, SOFT_RST_DP

A set event and a write-1 clear in the same core cycle leave the bit set.

The measured registers are cleared by rst_n and SOFT_RST_DP. IN_ACTIVE and
IN_LINES then read 0 and IN_PERIOD reads 65,535 until they are measured again.
The first line start after the 50 ms input time-out also sets IN_PERIOD to
65,535.
An unmeasured period passes the overwrite rule, so the first lines after a
reset are guarded by the reader's own check alone. IN_ACTIVE is taken when the last pixel (column
W - 1) of a line is written, so lines shorter than IN_WIDTH leave it
unchanged. IN_PERIOD is taken at each line start, so during line 0 of a frame
it holds the time from the previous frame's last line start, saturated at
65,535. IN_LINES is taken at each input frame start and gives the lines
written in the frame before, at most IN_HEIGHT. The measurement is described
in specification section 9.

4.2 BIST Results
----------------

BIST_STATUS holds the result of the last run.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Meaning
   * - DONE
     - 0
     - The run has ended
   * - FAIL
     - 1
     - At least one SRAM failed
   * - Fail map
     - 11:2
     - One bit for each SRAM that failed: bits 9:2 line SRAMs 0 to 7
       (index 2 x pair + parity), bit 10 vertical coefficients, bit 11
       horizontal coefficients
   * - RUNNING
     - 12
     - A run is in progress

Starting a run clears DONE, FAIL and the fail map and sets RUNNING. A failing
compare sets its map bit and FAIL one cycle later, while the run goes on. At the end
RUNNING clears and DONE sets, and the fields hold until the next start. A run
starts when the core reset ends in bist mode, and on a BIST_START write in func
mode. BIST_START is ignored in bist mode and while RUNNING is 1. A run takes
20,490 core cycles (specification section 11.3). In bist mode vout_de shows
DONE and vout_hs shows FAIL.


5. Resets
=========

The chip has one reset pin, rst_n, and three resets that act on one domain
alone: the soft resets SOFT_RST_VIN and SOFT_RST_DP in CTRL, and spi_cs_n high
for the SPI shift logic. Registers clear asynchronously, and each domain
leaves reset through its own synchronizer. No reset clears the SRAM contents.
The minimum lengths below are derived in specification section 3.3.

5.1 What Each Reset Clears
--------------------------

The table lists what each reset clears and what it leaves unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Reset
     - Clears
     - Leaves unchanged
   * - rst_n low
     - Every register: the registers of section 3.1 to their reset values,
       their shadow copies, STATUS, BIST_STATUS, the coefficient queue, the
       SPI holding register, request toggles, shift registers and
       frame-enable flag, the FIFO pointers, the clk_vin domain and the data
       path. The SPI bit counter clears only while spi_cs_n is high.
     - SRAM contents
   * - SOFT_RST_VIN (CTRL bit 2)
     - Input capture and the FIFO write side, except the Gray write pointer,
       the overflow toggle and the synchronizer of the read pointer
     - Everything else
   * - SOFT_RST_DP (CTRL bit 3)
     - The FIFO read side except its read pointer and the synchronizers of
       the write pointer and the overflow toggle, the writer, classifier,
       scheduler with IN_ACTIVE, IN_PERIOD and IN_LINES, scale_dda, reader,
       the line memory's forwarding registers, class decision, filters and
       the timing generator with LOCKED and the output registers
     - Registers of section 3.1 and their shadow copies, STATUS bits 0 to 4,
       the coefficient queue, BIST, SPI, the FIFO pointers and the clk_vin
       domain
   * - spi_cs_n high
     - SPI bit counter, both shift registers, the read flag and the burst
       address
     - SPI holding register and request toggle

The soft resets act only in func mode, and spi_cs_n clears the SPI logic only
in func and bist mode. In shift mode the reset synchronizers pass rst_n
straight through, and only rst_n resets anything.

5.2 Minimum Lengths and Release
-------------------------------

The minimum length of each reset and the clock edges at which each domain
leaves it are given below. "CTRL written" is the clk_core edge at which CTRL
takes the new value, the third or fourth after the SPI edge that ends the
word.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Reset
     - Minimum
     - Entry and release
   * - rst_n low
     - 200 ns
     - Entry is asynchronous, and no clock needs to run during the reset.
       Registers, SPI request logic and BIST leave reset at the second
       clk_core edge after rst_n rises, the data path at the third, and the
       clk_vin domain at the second clk_vin edge. A stopped clk_vin domain
       stays in reset until then. The SPI logic takes the pin without a
       synchronizer.
   * - rst_n high to the first spi_cs_n fall
     - 100 ns
     - No clk_spi edge may come in this time.
   * - SOFT_RST_VIN set
     - 200 ns
     - The clk_vin domain enters and leaves the reset at the second or third
       clk_vin edge after CTRL written. With clk_vin stopped it does not see
       the reset.
   * - SOFT_RST_DP set
     - 200 ns
     - The data path enters and leaves the reset at the first clk_core edge
       after CTRL written.
   * - spi_cs_n high
     - 50 ns
     - Asynchronous

Setting and clearing a soft reset takes two SPI frames of at least 24 clk_spi
periods each (1.2 us at 20 MHz), so its minimum length is always met.

5.3 Ports During Reset
----------------------

The table gives what each port does while one reset is active. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Port
     - rst_n low
     - SOFT_RST_VIN
     - SOFT_RST_DP
     - spi_cs_n high
   * - vin_*
     - Ignored
     - Ignored until the first input frame start after the write side sees
       the read side ready again
     - Ignored from when the write side sees the reset until the first input
       frame start after it sees the read side ready again
     - Unaffected
   * - vout_r, vout_g, vout_b, vout_de, vout_hs, vout_vs
     - All 0
     - Output continues. Lines whose window closes are black and set
       STATUS.MISSED. Free run 50 ms after the last input line start.
     - All 0
     - Unaffected
   * - clk_vout
     - Toggles with clk_core
     - Toggles
     - Toggles
     - Unaffected
   * - spi_*
     - Frames ignored, spi_miso 0. A frame cut by the reset stays ignored
       until spi_cs_n rises.
     - Normal
     - Normal, except that COEF_DATA3 writes are discarded and set
       COEF_DROP
     - spi_miso 0, frame logic cleared
   * - test_mode, scan_en
     - Static
     - Static
     - Static
     - Static

In bist mode vout_de and vout_hs show DONE and FAIL, which rst_n clears. In
shift mode vout_r carries the scan chain outputs.

5.4 First Access After Reset
----------------------------

The table gives the first access that each port accepts after a reset ends.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - SPI
     - Input bus
     - Output bus
   * - rst_n
     - The first frame whose spi_cs_n falls 100 ns or more after rst_n
       rises. A read in it returns the reset value.
     - The frame-start entry of the first input frame whose vin_vs rising
       edge the capture registers see after the release, once the write side
       sees the read side ready. That takes at most six clk_vin periods and
       four clk_core periods after rst_n rises. A vin_vs already high at the
       release counts as a rising edge.
     - A free-run frame with the reset values of the panel timing starts at
       the release with its vertical sync. The output locks at the first
       input frame start that the writer receives with SCALER_EN set.
   * - SOFT_RST_VIN
     - Unaffected
     - As after rst_n, counted from the release of the clk_vin domain
     - Unaffected. Lines that need input lost in the reset miss their
       windows until the next input frame start.
   * - SOFT_RST_DP
     - Unaffected. The first COEF_DATA3 write accepted is the first that
       reaches the core after CTRL written.
     - The read side discards entries until a frame start written after the
       release, and the write side resumes at the first input frame start
       after it sees the read side ready.
     - A free-run frame with the programmed panel timing starts at the
       release with its vertical sync, and locks as after rst_n.
   * - spi_cs_n high
     - The first rising clk_spi edge of the next frame takes its command bit.
     - Unaffected
     - Unaffected


6. Colliding Requests and Special Cases
=======================================

6.1 Colliding Requests
----------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Requests that the table does not name are independent, and their
order is free. An SPI access and the video traffic, for example, meet only at
the points listed here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Coefficient write against a filter read
     - They never share a cycle. The queued write waits for a cycle without a
       coefficient read for an output pixel, so a scaled line uses the same
       coefficients from its first pixel to its last. With STRESS set the
       queued write replaces the discarded read of that cycle.
   * - COEF_DATA3 write while COEF_PENDING is 1
     - Discarded, COEF_DROP set, COEF_ADDR incremented, also in the cycle in
       which the queued word goes into its SRAM. The queued word is still
       written.
   * - COEF_DATA3 write while SOFT_RST_DP is in effect
     - Discarded, COEF_DROP set, COEF_ADDR incremented.
   * - Coefficient word queued when SOFT_RST_DP is set
     - The queue and COEF_PENDING are cleared by rst_n only, so the queued
       word is written during the soft reset, in the next core cycle.
   * - COEF_ADDR written while a word is queued
     - The queued word keeps the address it was queued with.
   * - Register write in the cycle of its shadow load
     - The shadow takes the old value, and the new one acts from the next
       frame start (section 3.2).
   * - Two writes to one shadowed register before a frame start
     - The last value written before the load is used.
   * - Register read in the cycle of a hardware update
     - The read returns the value before the update (STATUS, BIST_STATUS,
       IN_ACTIVE, IN_PERIOD, IN_LINES).
   * - Set event and write-1 clear of a STATUS bit in one cycle
     - The bit stays set.
   * - Two SPI words in succession
     - Each word stays in the holding register for 16 clk_spi periods, and
       the core takes it within four clk_core edges, so words are taken in
       order and none is lost. clk_core must run during SPI frames.
   * - Both line-memory ports on one word
     - Port A has priority, and port B's enable is dropped for that cycle.
       When port A reads that word, its read data are returned on port B's
       read path two cycles later, so the reader still gets the right pixel.
       When port A writes that word, port B's read path returns the data of
       port B's previous read. The reader's check (specification section 9)
       keeps needed port-B reads off the words that port A writes.
   * - Discarded STRESS reads
     - Port A reads at the last address the writer presented to that SRAM.
       Port B reads at the address the reader presents in that cycle, with
       bit 0 inverted when port A is enabled on that word. A needed port-B
       read that meets port A leaves port B idle for that cycle. The
       coefficient SRAMs read at the address of the write queue.
   * - FIFO full
     - The write side judges full from its synchronized copy of the read
       pointer, which lags by two to three clk_vin edges. An entry offered
       while it sees the FIFO full is dropped and sets FIFO_OVF. With clk_vin
       no faster than clk_core the FIFO does not fill, because the core reads
       an entry in each cycle that has one. After a soft reset no entry is
       offered, and none counts as dropped, until the write side takes its
       first frame start.
   * - FIFO empty
     - The writer waits. Output is affected only if the writer falls behind
       the reader (section 6.2).
   * - FIFO full and empty at once
     - Each side acts on its own view, in which the other side's pointer
       lags. The write side can drop an entry with FIFO_OVF while the read
       side, having read every entry, waits on an empty FIFO. No entry is
       read twice or out of order.
   * - rst_n during an SPI write frame
     - Words taken before the reset are cleared with the registers, and the
       rest of the frame is ignored until spi_cs_n rises.
   * - rst_n during an SPI read frame
     - The frame is ignored from the reset to its end, nothing is written,
       and spi_miso stays 0. The remaining turnaround and data edges cannot
       start a write, because the frame-enable flag stays clear until
       spi_cs_n has been high.
   * - Soft reset during a FIFO transfer
     - An entry is either committed by the Gray write pointer or not written.
       On release the read side resynchronizes and discards entries until a
       frame start written after the release. After SOFT_RST_VIN, output
       lines that need the lost lines miss their windows (black, MISSED)
       until the next input frame start, which ends a locked output frame
       with FRAME_ABORT.
   * - Soft reset during an SPI transfer
     - No effect on the transfer. reg_file and the SPI logic are not reset.
   * - Both soft resets at once
     - Each domain is reset as by its soft reset alone. The write side takes
       its first entry at the first input frame start after it sees the read
       side ready, and the read side discards entries until that frame
       start.
   * - rst_n while a soft reset bit is set
     - rst_n clears CTRL, so both soft resets end with rst_n.
   * - Soft reset bit written in shift or bist mode
     - Stored and read back, with no effect.
   * - Soft reset during a BIST run
     - No effect on the run, because neither soft reset clears ``mbist``.
   * - rst_n during a BIST run
     - The run stops and BIST_STATUS clears. The SRAM contents are not
       specified.
   * - Functional SRAM access during a BIST run
     - ``mem_hold`` blocks every functional enable of the ten SRAMs, STRESS
       included, from cycle 1 of the run until cycle 20,490 (specification
       section 11.3). Writes of the writer are lost, and output pixels are
       not specified. A queued coefficient word is written after the run.
       The run leaves all ones in every SRAM, so coefficients must be
       written again.
   * - BIST_EN change
     - Only inside a BIST run. Functional SRAM enables are held from two
       cycles before the change to two cycles after it.
   * - BIST_START during a run or in bist mode
     - Ignored.

6.2 Special Cases
-----------------

The table gives the outcome of the cases outside normal operation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Missed line window
     - The line is output black with vout_de high and MISSED is set. The
       next line is scheduled by its window. Black pixels do not count as
       scaled pixels.
   * - Input clock slowing or stopping within a line
     - The reader's check ends the line in black when the writer falls
       behind, and MISSED is set. Later lines wait for their windows or miss
       them. With no input line start for 50 ms the generator free-runs. When
       the clock returns the line continues where it stopped. The generator
       leaves free run at the end of its free-run frame, and locked output
       resumes at the first input frame start after that.
   * - Input frame with fewer lines than IN_HEIGHT
     - Output lines that need the missing lines miss their windows (black,
       MISSED). The next input frame start ends the output frame with
       FRAME_ABORT, and output restarts at line 0 after OUT_VFP and OUT_VSYNC
       lines. IN_LINES shows the lines received.
   * - Input frame or line longer than programmed
     - Lines beyond IN_HEIGHT - 1 and pixels beyond IN_WIDTH - 1 are dropped.
       IN_LINES shows at most IN_HEIGHT.
   * - Input line shorter than IN_WIDTH
     - The rest of its slot is unchanged. Its last pixel stands in for its
       missing right neighbor and is written only when the next line starts.
       The line never counts as complete, so output lines that need it wait
       for the next line or miss their windows. IN_ACTIVE is not updated.
   * - Input frame start in free run
     - With SCALER_EN set, the free-run frame ends at once, OUT_VSYNC sync
       lines and blank lines follow, and line 0 of that input frame begins
       by the line-memory rule, unless line 0 could already begin when the
       sync lines end. That frame is then not output (specification section
       9). With SCALER_EN clear the frame start is not used.
   * - SCALER_EN set without input after a reset
     - The generator stays in free run. After a reset no input line has been
       seen, so the 50 ms time-out counts as expired until the first input
       line start.
   * - SCALER_EN cleared during a locked frame
     - An active line in progress is finished first, and in blanking the
       change is at once. A free-run frame then starts with its vertical
       sync.
