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
     - Horizontal sync, captured but not used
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
edge would leave only 4.7 ns for the output path (specification section 6.2). A frame starts when spi_cs_n
falls and ends when it rises. Edges are counted from 1 at the first rising
edge of the frame.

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

spi_cs_n high clears the bit counter and the shift register, but not the
holding register or the request toggle. The core acts on a change of the
toggle seen through its synchronizer, within three clk_core cycles, and needs
no acknowledge. A read returns the register's value as the core finds it after
edge 8, and the 8 turnaround edges (400 ns at 20 MHz) leave room for the
request to cross and the data to return. Reads have no side effects.

rst_n clears the holding register, the toggles and a frame-enable flag. The
flag is set by the first edge of a frame that starts with the bit counter
cleared, that is, a frame whose spi_cs_n fell after rst_n rose. Edges while
the flag is clear are ignored, and spi_miso stays 0. The delay from rst_n to
the first frame and the time spi_cs_n stays high between frames are given in
specification section 3.3.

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
     - At once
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
     - Unsigned 2.14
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
     - Sync lines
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
     - Front porch lines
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
     - At once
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
     - Lines of the last input frame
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
the write reaches the core. A write that reaches the core in the same cycle as
a shadow load takes effect at the next frame start.

3.3 Coefficient Access
----------------------

A coefficient word is written through COEF_ADDR and COEF_DATA0 to COEF_DATA3
(the word layout is in specification section 8.5). Writing COEF_DATA3 copies
the 64-bit word with SEL and WORD into a one-entry queue, sets COEF_PENDING and
increments WORD, wrapping from 63 to 0 without changing SEL. The increment
happens for each COEF_DATA3 write, accepted or discarded. The queued word is
written into its SRAM in the next core cycle that reads no coefficient for an
output pixel, so outside active scaled output it is written in the next cycle.
COEF_PENDING then clears. A COEF_DATA3 write that finds the queue full, or that
arrives while SOFT_RST_DP is set, is discarded and sets COEF_DROP.

Software writes a word only when COEF_PENDING is 0. With SCALER_EN at 0 the
queue empties one core cycle after each write, so a burst at 20 MHz never
finds it full. The coefficient SRAMs cannot be read through SPI, and a BIST
run overwrites them.


4. Status and BIST Results
==========================

4.1 Status
----------

The STATUS bits are set and cleared as follows. rst_n clears them all, and the
soft resets do not.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bit
     - Set when
     - Cleared by
   * - MISSED
     - A line is output black, because its window was missed or the reader's
       check failed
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
     - The timing generator runs locked to the input
     - Free run

A set event and a write-1 clear in the same core cycle leave the bit set.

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

Starting a run clears DONE, FAIL and the fail map and sets RUNNING. At the end
RUNNING clears and DONE sets, with FAIL and the map valid. A run starts when
rst_n is released in bist mode and on a BIST_START write in func or bist mode.
A BIST_START write while RUNNING is 1 is ignored. In bist mode vout_de shows DONE and
vout_hs shows FAIL.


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
   * - COEF_DATA3 write with the queue full
     - Discarded, COEF_DROP set, WORD incremented. The queued word is still
       written.
   * - COEF_DATA3 write while SOFT_RST_DP is set
     - Discarded, COEF_DROP set, WORD incremented.
   * - Coefficient write queued when SOFT_RST_DP is set
     - The queue and COEF_PENDING are cleared by rst_n only, so the queued
       word is written during the soft reset, in the next core cycle.
   * - Coefficient write queued during a BIST run
     - The word stays queued while the SRAM enables are held for the run and
       is written after it.
   * - COEF_ADDR written while a word is queued
     - The queued word keeps the address it was queued with.
   * - Both line-memory ports on one word
     - Port A has priority. Port B's enable is dropped for that cycle and its
       read register keeps its previous value. The scheduler and reader
       checks keep each needed port-B read off the word that port A
       addresses, so a dropped read falls only in a line already output
       black. A discarded STRESS read on one port uses the other port's
       address of that cycle with bit 0 inverted, so it never meets that
       port's access. When both ports are idle, port A keeps its last
       address.
   * - SPI access while rst_n is low
     - Ignored. spi_miso stays 0, and the rest of a frame that was in
       progress is ignored until spi_cs_n rises.
   * - SPI access during SOFT_RST_VIN
     - Normal.
   * - SPI access during SOFT_RST_DP
     - Normal, except that COEF_DATA3 writes are discarded. IN_ACTIVE,
       IN_PERIOD, IN_LINES and LOCKED read 0 until measured again after the
       reset.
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
       frame start written after the release. Output lines that need the
       lost lines miss their windows (black, MISSED) until the next input
       frame start, which ends a locked output frame with FRAME_ABORT.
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
       the clock returns the line continues where it stopped, and locked
       output resumes at the next input frame start.
   * - Input frame with fewer lines than IN_HEIGHT
     - Output lines that need the missing lines miss their windows (black,
       MISSED). The next input frame start ends the output frame with
       FRAME_ABORT, and output restarts at line 0 after OUT_VFP and OUT_VSYNC
       lines. IN_LINES shows the lines received.
   * - Input frame or line longer than programmed
     - Lines beyond IN_HEIGHT - 1 and pixels beyond IN_WIDTH - 1 are dropped.
       A shorter line leaves the rest of its slot unchanged.
   * - Input frame start in free run
     - With SCALER_EN set the free-run frame ends without FRAME_ABORT, and
       locked output starts after OUT_VFP and OUT_VSYNC lines.
   * - SCALER_EN cleared during a locked frame
     - The line in progress is finished, and a free-run frame starts with its
       vertical sync.
   * - BIST_EN change
     - Only inside a BIST run. Functional SRAM enables are held from two
       cycles before the change to two cycles after it. If SCALER_EN is set
       during a run, output timing continues and the pixel values are not
       specified.
   * - Two writes to one shadowed register before a frame start
     - The last value written before the load is used.
   * - Set event and write-1 clear of a STATUS bit in one cycle
     - The bit stays set.
