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
``pad_out``.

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
     - Scan enable, 0 in func and bist mode

The supply pads are spread as follows. The exact pad order is given in the
pad-order document of the hand-off. A side holds at most 30 pads.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - Supply
     - Pad cell
     - Count
     - Placement
   * - VDD
     - sg13g2_IOPadVdd
     - 5
     - One near the middle of each side, a second on the north
   * - VSS
     - sg13g2_IOPadVss
     - 5
     - Beside each VDD pad
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - 4
     - Two on the east, one among the south outputs, one on the west
   * - IOVSS
     - sg13g2_IOPadIOVss
     - 4
     - Beside each IOVDD pad

1.1 Pin Timing
--------------

The pin timing below is what the chip is constrained and signed off to. Delays
are external, measured at the pads from the rising edge of the reference
clock.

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
     - clk_spi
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
clk_vout and settles within 5.5 ns. Pixel buses are described in
specification sections 8.1 and 9.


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
and the time spi_cs_n stays high between frames are given in specification
section 3.3.

In shift mode spi_cs_n clears the frame logic only while rst_n is low, so
that a shifted pattern cannot clear the SPI flops. Only the first frame after a
reset is therefore decoded in shift mode.

A write frame that ends before edge 24 writes nothing. A burst that ends
inside a word writes the complete words before it. A read frame that ends
early returns nothing and changes nothing.


3. Registers
============

3.1 Register Map
----------------

Registers are 16 bits wide at 7-bit addresses. Unlisted addresses and
unlisted bits read 0 and ignore writes. CLS_THRESH resets to 0x3044 and
CLS_REGION to 0x08A3. Access is RW (read and write), RO (read only), W1C
(write 1 to clear) or WS (write 1 to start, reads 0).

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
     - Blank and free-run line length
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
     - Free-run frame lines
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
     - 0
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
mode and in free run. Registers marked at once act from the core cycle after
the write reaches the core, except the soft resets, whose delays are given in
specification section 2. A write that reaches the core in the same cycle as a
shadow load takes effect at the next frame start. Reads return the programmed
value of a register, not its shadow copy. A CTRL write with BIST_START at 1
also writes bits 3 to 0.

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
its SRAM, or that arrives while SOFT_RST_DP is set, is discarded and sets
COEF_DROP.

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


5. Colliding Requests and Special Cases
=======================================

The table gives the outcome wherever two requests can meet on one address or
resource, and for the cases outside normal operation.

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
   * - COEF_DATA3 write while SOFT_RST_DP is set
     - Discarded, COEF_DROP set, COEF_ADDR incremented.
   * - Coefficient write queued when SOFT_RST_DP is set
     - The queue and COEF_PENDING are cleared by rst_n only, so the queued
       word is written during the soft reset, in the next core cycle.
   * - Coefficient write queued during a BIST run
     - The word stays queued while the SRAM enables are held for the run and
       is written after it.
   * - COEF_ADDR written while a word is queued
     - The queued word keeps the address it was queued with.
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
   * - SPI access while rst_n is low
     - Ignored. spi_miso stays 0, and the rest of a frame that was in
       progress is ignored until spi_cs_n rises.
   * - SPI access during SOFT_RST_VIN
     - Normal.
   * - SPI access during SOFT_RST_DP
     - Normal, except that COEF_DATA3 writes are discarded. IN_ACTIVE,
       IN_LINES and LOCKED read 0 and IN_PERIOD 65,535 until measured again
       after the reset.
   * - SPI access in the first frame after a reset
     - After rst_n, a frame that starts after the delay of specification
       section 3.3 is accepted. After a soft reset, the next frame is
       accepted as usual.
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
   * - Soft reset bit crossing into clk_vin
     - The clk_vin domain enters and leaves SOFT_RST_VIN two to three clk_vin
       edges after the CTRL write reaches the core.
   * - FIFO full
     - The entry is dropped and FIFO_OVF is set. With clk_vin no faster than
       clk_core the FIFO does not fill, because the core reads an entry in
       each cycle that has one.
   * - FIFO empty
     - The writer waits. Output is affected only if the writer falls behind
       the reader (next row).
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
       by the line-memory rule (specification section 9). With SCALER_EN
       clear the frame start is not used.
   * - SCALER_EN set without input after a reset
     - The generator stays in free run. After a reset no input line has been
       seen, so the 50 ms time-out counts as expired until the first input
       line start.
   * - SCALER_EN cleared during a locked frame
     - An active line in progress is finished first, and in blanking the
       change is at once. A free-run frame then starts with its vertical
       sync.
   * - BIST_EN change
     - Only inside a BIST run. Functional SRAM enables are held from two
       cycles before the change to two cycles after it. If SCALER_EN is set
       during a run, output timing continues and the pixel values are not
       specified.
   * - Two writes to one shadowed register before a frame start
     - The last value written before the load is used.
   * - Set event and write-1 clear of a STATUS bit in one cycle
     - The bit stays set.
