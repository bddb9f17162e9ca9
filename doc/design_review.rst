..
   ==========================================================================
   design_review.rst  Admiral-SCL design review findings
   ==========================================================================

=========================
Admiral-SCL Design Review
=========================

The architecture was reviewed against the requirements before design work
began. Each finding below was shown with a concrete failing case, worked
through the architecture step by step or recomputed from the PDK's files, and the architecture
was then fixed. Findings DR-01 to DR-13 come from the review of the architecture,
DR-14 to DR-18 from the same review of later changes to it, DR-19 from a
failing bench run, DR-20 to DR-26 from a read of release 1.1 and a
rebuild of it from a clean checkout, DR-27 from the change request of
release 1.3, DR-28 from a netlist simulation of release 1.3 in shift mode,
DR-29 to DR-32 from simulations of release 1.3's RTL at the ports
and of its first mend, and DR-33 from a DRC run of release 1.4's GDS with
the PDK's rule TM2.bR.

Severity is one of four grades: a finding blocks a requirement, fails
sign-off, fails on the tester, or degrades margin. A finding stays open until
the test or run that covers it has passed. Section numbers refer to the
Admiral-SCL Specification unless the Admiral-SCL Interface Specification is
named.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 26 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-01
     - 1280x720 at 60 Hz puts two output lines on one input line every fourth
       line. Knowing only the input active time, the scheduler can prove a
       window of 16.0 us, less than the 16.64 us the second line needs, so
       180 lines a frame are black.
     - Blocks a requirement
     - The scheduler also measures the input line period and uses it in the
       reuse condition. The window becomes 20.02 us (section 7.2).
     - Bench case dr01 at 1280x720 at 60 Hz with no missed window. Model run
       over all timings of section 7.3.
     - Closed: dr01 passes with no missed
       window after the lock frame (DR-19).
   * - DR-02
     - At power-up without a DVI source, registers that load only at an input
       frame start never load. Panel timing cannot be programmed, a clk_vin
       soft reset waiting for a frame start never clears, and a pending bit
       read through a shadow makes 128 coefficient words take over 2 s.
     - Blocks a requirement
     - Scale and classifier registers load at the input frame start, panel
       timing at the output frame start (in free run too). Control, soft
       resets, coefficient access and status act at once (Interface
       Specification, section 3.2).
     - Bench run that programs and free-runs with clk_vin stopped, then sets
       and clears SOFT_RST_VIN.
     - Closed: dr02 passes. The panel timing
       now loads during each reset.
   * - DR-03
     - Under frame lock at the largest upscale, port A is under 11% busy and
       port B about 20%. Back-to-back input lines overrun the ring. A
       1600x900 input at 100 MHz would draw 1.4 to 1.5 times the virus power,
       so a grid signed off on the virus exceeds 2% in normal use.
     - Blocks a requirement
     - The virus uses a legal 100 MHz timing at the largest upscale, and the
       STRESS bit enables all SRAM ports in each cycle. The run prints each
       port's duty and fails below 95% or on a missed window (section 10).
     - ``test=virus``. Power comparison of the virus with full1600.
     - Open: test=virus passes (duty 99.9%
       or more). The power comparison ran:
       busy1440 draws 219.0 mW against the
       virus's 183.1 mW. IR drop of all
       three is within the limit.
   * - DR-04
     - The last SPI bit is sampled at t = 0 and spi_cs_n may rise 25 ns later
       and clear the shift logic, while the core takes the word 20 to 40 ns
       later. A toggle flipped back repeats a write, a read returned through
       clk_spi registers needs edges the frame lacks, and a stale request
       replays after rst_n.
     - Blocks a requirement
     - Holding register and request toggle are loaded on the last edge and
       cleared by rst_n only. spi_cs_n clears only the bit counter and shift
       register, the core acts on a toggle change, and reads carry 8
       turnaround edges (Interface Specification, section 2).
     - Bench run dr04: spi_cs_n high 25 ns after the last edge, back-to-back
       writes, rst_n within a transfer, a read in the first frame after each
       reset.
     - Closed: dr04 and resets pass.
   * - DR-05
     - A missed window outputs 1,600 black pixels in 1,600 cycles, so
       pixels_per_cycle reads 1.0 with all lines black.
     - Blocks a requirement
     - The figure counts only scaled pixels, and the virus run fails on a
       missed window.
     - ``test=virus`` figure. A run whose overloaded input drives the figure
       below 1.0.
     - Closed: test=virus reads 1.0 and dr05
       0.25 with MISSED set.
   * - DR-06
     - In shift, a 1 passing a soft-reset flop clears a domain mid-shift, and
       spi_cs_n idle high clears the SPI registers. BIST_EN decoded from the
       test pins can change one cycle before an access, which the SRAM
       datasheet forbids and the behavioral model does not check.
     - Fails sign-off
     - Soft resets and the spi_cs_n clear are held off unless test_mode is
       00. BIST_EN comes from a clk_core register, with no SRAM access two
       cycles on either side of its change (section 11).
     - Scan shift simulation through all chains with 1s held at the
       soft-reset flops. SRAM model assertion on the BIST_EN rule.
     - Closed: dr06 and the scan shift
       simulation pass.
   * - DR-07
     - A core soft reset clears the FIFO read pointer while the write pointer
       stays at binary 21, so the reader sees 21 entries in a 16-entry FIFO
       and replays pixels and markers. A clk_vin soft reset moves the Gray
       write pointer by several bits at once. A coefficient write accepted
       during the data path reset is lost without status.
     - Blocks a requirement
     - Gray pointers are cleared by rst_n only. On release the read side
       resynchronizes and discards entries up to a fresh frame start.
       COEF_DATA3 writes during SOFT_RST_DP are discarded with COEF_DROP
       (section 3.2).
     - Bench run with each soft reset alone in each cycle of a transfer
       between clocks, checked against the model.
     - Closed: dr07 passes.
   * - DR-08
     - A 2,048-pixel input at 100 MHz in the four-line ring: if clk_vin slows
       by 1% after the line starts, the reader passes the writer at column
       1,992, reads 56 columns of the old line and meets port A on one word,
       with no status.
     - Blocks a requirement
     - The reader checks the writer in each active cycle and ends the line
       in black with MISSED on failure. Port B is not enabled on the word
       that port A addresses (section 9).
     - Bench run with clk_vin slowed by 1% and 10% and stopped within a
       line. SRAM model assertion on the same-word rule.
     - Closed: dr08 passes.
   * - DR-09
     - With 16-bit taps, 48 products of 8 by 16 bits without a full-adder
       cell take about 19,000 cells in the vertical filter alone, putting the
       chip near 40,000 cells at H_TAPS = 4.
     - Blocks a requirement
     - All taps are 10-bit signed whatever H_TAPS is. The estimate from
       partial products is about 32,000 cells at H_TAPS = 4.
     - Cell count at the first synthesis, recorded with the chosen H_TAPS.
     - Closed: run 01 records 42,169 cells at
       H_TAPS = 4 and 35,609 at 3.
   * - DR-10
     - The architecture read SRAM hold as setup. Address setup is negative and hold
       0.85 ns (data 0.98 ns), so a register at the pins fails hold by about
       0.55 ns on address and 0.68 ns on data at the slow corner, on about
       1,200 SRAM inputs.
     - Fails sign-off
     - Budget table corrected (section 6). Hold is repaired at both corners,
       the delay cells are counted in the cell estimate and the channel area,
       and the class loop loses about 0.6 ns.
     - Placed and routed hold at the slow and fast corners in func and bist.
     - Closed: run 05 meets hold at every
       corner in func and bist (+0.054 ns).
   * - DR-11
     - The 25 east outputs at 30 mA into 10 pF switch together under the
       checkerboard and put about 0.4 A through one IOVSS pad on each edge,
       which sign-off does not judge.
     - Degrades margin
     - Two IOVDD and IOVSS pairs on the east, one among the south outputs and
       one on the west.
     - Pad-order document with the number of outputs on each IO pair.
     - Closed: the pad-order document counts
       0, 12, 9 and 8 outputs per pair.
   * - DR-12
     - In capture at 25 MHz the FIFO and SPI paths launch on the short
       clk_vin or clk_spi branch and capture on the full clk_core tree. Func
       treats them as asynchronous and shift holds scan_en at 1, so no mode
       times them.
     - Fails on the tester
     - The shift-mode constraints leave scan_en free, so shift and capture
       are timed together at 25 MHz.
     - Sign-off timing in shift mode, with a capture path from vin_fifo
       reported.
     - Closed: shift mode is timed and met.
       The capture path from the FIFO
       entries meets setup by 35.1 ns and
       hold by 0.42 ns (run 06).
   * - DR-13
     - The die size left out the 70 um bond pads and the seal ring outside
       the 180 um pad cells, giving 2.8 mm where 3.0 mm to 3.1 mm is needed.
     - Degrades margin
     - Die derivation corrected to 3,090 um (section 4.1). The first
       synthesis fixes the final figure.
     - Floorplan script output and the utilization check.
     - Closed: the floorplan check passes on
       the 3,049 um die (make check, bbb8a61).
   * - DR-14
     - An input frame with fewer lines than IN_HEIGHT leaves the output
       waiting for lines that never come, and the output stops.
     - Blocks a requirement
     - An input frame start while the output is in lines 0 to 899 ends the
       output frame, sets the sticky FRAME_ABORT bit and restarts at line 0
       (section 9).
     - Bench run ``frames``.
     - Closed: frames passes.
   * - DR-15
     - The virus at 320x180 keeps all SRAM ports busy, but its input path
       works 4% of each line and its filter data changes in one cycle of
       five. A legal 1440x810 checkerboard at 100 MHz keeps the input path
       busy 69% and changes the filter data in nine cycles of ten, so it can
       draw more current in the logic.
     - Fails sign-off
     - Case busy1440 is added, the power maps of the virus and busy1440 are
       compared, and IR drop is judged on both (section 10).
     - The project's power comparison run.
     - Open: IR drop is judged on the virus,
       full1600 and busy1440 and passes on
       each (worst 0.674%). busy1440 draws
       more power than the virus (run 07).
   * - DR-16
     - rst_n during an SPI read frame leaves the rest of the frame to be
       decoded from a cleared state, so its turnaround and data edges can
       form a write.
     - Blocks a requirement
     - A frame-enable flag, cleared by rst_n and set only by a frame that
       begins after spi_cs_n has been high (Interface Specification,
       section 2.2).
     - Bench run dr04.
     - Closed: dr04 passes.
   * - DR-17
     - A 50 ms time-out counted from the input frame start is shorter than
       supported frame periods (2048x1200 at 20 MHz takes about 136 ms), so
       the generator falls into free run in mid-frame.
     - Blocks a requirement
     - The time-out counts from the last input line start (section 9).
     - Time-out simulation of the line
       scheduler (``make timeout-sim``): line
       starts 40 ms apart over a 120 ms frame.
     - Closed: it passes, and fails with
       line starts over 50 ms apart.
   * - DR-18
     - A coefficient word already queued when SOFT_RST_DP is set is cleared
       with the data path and lost without COEF_DROP.
     - Blocks a requirement
     - The queue and COEF_PENDING are cleared by rst_n only, and the queued
       write completes during the soft reset (Interface Specification,
       section 3.3).
     - Bench run ``coef``.
     - Closed: coef passes.
   * - DR-19
     - From free run the output locks at an input frame start and runs its
       sync lines after it. At 1280x720 at 60 Hz the three sync lines take
       5,280 cycles, so line 0 starts 2,946 cycles after it could. The frame
       never catches up, and output line 5 misses its window at every lock.
     - Blocks a requirement
     - If line 0 of the lock frame could already begin when the sync lines
       end, that frame is not output, and line 0 waits for the next input
       frame start (section 9).
     - Bench run dr01: a lock frame with no active line and STATUS.MISSED
       clear, then a frame with no missed window.
     - Closed: dr01 passes, and fails with
       the lock frame output.
   * - DR-20
     - The stitch sorted each band by x with the strip only as a tie-break,
       so every chain began at the east edge. Chain 0's first flop was
       2.9 mm from its scan input pad, the placed chain wiring was 261 mm,
       and the scan input wire of vin_r[2] set the func and bist worst
       setup (+0.090 ns).
     - Fails sign-off
     - Each chain runs from the capture register of vin_r[k] to the output
       register of vout_r[k] beside its shift multiplexer, in an order
       computed from the placement (section 11.1).
     - Floorplan check on the placed and routed layout (``make
       check-floorplan``, ``make check-floorplan-final``), with limits on
       head and tail distance, total and longest hop.
     - Closed: the check fails on release 1.1 (heads 2.7 to 3.1 mm, tails
       1.1 to 2.1 mm, 261 mm) and on a small case, and passes on the new
       order (82 um, 8 to 19 um, 102 mm).
   * - DR-21
     - The clk_vin to clk_core bound of the pixel FIFO crossing also bound
       the vin_r pins into the chain heads' scan data pins, which func and
       bist never sample, and it set their worst setup path.
     - Degrades margin
     - Each crossing bound starts at the registers that launch its
       crossing, and scan data between clocks gets the 40 ns shift period
       (section 3.6).
     - Sign-off timing, and an endpoint comparison of old and new
       constraints (every cross-clock endpoint still bounded).
     - Closed: func and bist setup +0.515 ns on release 1.1's layout.
   * - DR-22
     - In func the worst output setup path started at a BIST fail flag,
       although bist_mode is 0 by case analysis.
     - Degrades margin
     - None in the layout. Synthesis builds the output multiplexer with a
       consensus term that has no select input. The path is logically
       false, and it stays timed because no formal proof is made.
     - Timing Report, section 7.
     - Closed: explained, and met (+1.38 ns).
   * - DR-23
     - The SRAM clock-pin, register and FIFO queries of the reports missed
       every line SRAM and register under a bracketed name when run in
       OpenROAD, whose names lack the database's escapes (4 of 36 SRAM
       clock pins, no register clock pin).
     - Degrades margin
     - The queries drop the escapes. The layout tool had found all 36 pins,
       so the repairs were not affected.
     - Scene reports in both tools: 36 SRAM clock pins and 5,127 register
       clock pins.
     - Closed.
   * - DR-24
     - The flow's own func report showed -1.35 ns on the scan input paths
       where sign-off showed +0.090 ns.
     - Degrades margin
     - None needed. The flow's extraction puts 1.62 pF on each port-to-pad
       net, while sign-off writes no parasitics for those nets and sees
       only the pad's 0.22 pF pin. The board driver and pad then take
       about 1.5 ns longer in the flow's report.
     - The same session with each parasitics file.
     - Closed: explained, and the flow's reports stay pessimistic on
       every input-port path.
   * - DR-25
     - The hot-spot lists gave each region's cause and earlier drop but no
       fix, and no hand-off document said whether clock buffers were
       spread.
     - Blocks a requirement
     - A hand-off hot-spot list (``doc/hotspots.rst``) with each hot spot's
       cause, fix and later drop, and the clock-buffer spreading trial
       with its figures.
     - ``make hotspot-list``, which fails on a run whose nodes miss the
       hot spots (``make test-hotspot-list``).
     - Closed: every hot spot within the limit after the fixes.
   * - DR-26
     - Generated reports and run records named machine-local folders as
       their run.
     - Degrades margin
     - Reports and records name the run by number and commit.
     - Report headers.
     - Closed.
   * - DR-27
     - Change request of release 1.3: the second-source 1600 x 900 panel
       takes 6 bits a colour, and 8-bit output truncated to 6 bits shows
       banding in flat gradients.
     - Blocks a requirement
     - CTRL.OUT_6BIT selects an ordered dither to 6 bits ahead of the
       output registers (section 9.1), copied at the output frame start as
       it reaches the output registers, so that no frame is mixed. Made as
       a functional ECO on the routed release 1.2 layout: 18 registers and
       253 gates added, 85 gates removed, no other cell moved.
     - The bench's 6-bit run against the model, the deliberate faults in
       the new logic, the equivalence of the final netlist with the RTL and,
       with the bit held clear, with release 1.2, and the sign-off run.
     - Closed: release 1.3 (run 22, SIGNOFF PASS with the release bars).
   * - DR-28
     - In shift mode with scan_en high, the chains shift through the
       registers that drive the SRAMs' memory enables and BIST_EN, so the
       SRAMs are accessed during shift, with BIST_EN changing beside
       accesses against the macro's two-cycle rule (section 11.3). Seen on the
       release 1.3 final netlist: zeros shifted in for 1,024 cycles after a
       random start made the bench's SRAM models report the rule about
       3,800 times.
     - Degrades margin
     - None made. The specification states the limit, and a scan test takes
       the SRAM outputs as unknown. Gating the memory enables and BIST_EN
       with shift mode and scan_en at the SRAM wrappers would stop the
       accesses, in a later RTL change.
     - No test: the bench's shift-mode run keeps scan_en low on the netlist.
     - Open.
   * - DR-29
     - The first core cycle of an output frame took the previous frame's
       OUT_HSYNC and OUT_VSYNC, because the panel timing copies load at the
       end of that cycle (Interface Specification, section 3.2). OUT_HSYNC
       written from 41 to 0 gave a one-cycle vout_hs pulse at the frame
       start, OUT_VSYNC from 1 to 0 a one-cycle vout_vs in free run, and
       OUT_HSYNC from 0 to 41 a first pulse of 40 cycles.
     - Fails on the tester
     - In the frame's first cycle the timing generator takes the registers
       themselves, whose values the copies load at its end.
     - Bench run test=out_frame_start (locking, a locked frame ended by an
       input frame, free run entered), and the sign-off run.
     - Closed.
   * - DR-30
     - The scheduler, reader, scale_dda and class_decision took the input
       frame copies when the new frame's first pixel left the FIFO, about
       ten cycles before the writer's frame start ends the old output frame.
       A line of the old frame waiting in its blanking was judged with the
       new frame's ring size and height: a 1024-wide frame followed by a
       1920-wide one gave a black missed line and MISSED, and a following
       frame of 8 lines let the waiting line be output (section 9).
     - Fails on the tester
     - The output side takes its own copies at the writer's frame start,
       from the copies taken at the input frame start.
     - Bench run test=in_frame_start (same width, 1920 wide next, 8 lines
       next), and the sign-off run.
     - Closed.
   * - DR-31
     - After an input line of 1 to 7 pixels, the next line read the slot's
       older word at that line's last column, whose pixel and tag are
       written only when the next line starts (section 8.2). Wrong classes
       followed at 100 MHz for lengths 1 to 7 and at 40 MHz for 1 to 3.
     - Fails on the tester
     - Such a read can come early only at columns 0 to 7. The writer marks
       the next line's reads of those columns, and the classifier takes the
       pixel and the tag from its copy of the line's first 8 columns
       (DR-32).
     - Bench run test=short_line (lengths 1 to 8 at 100 MHz and 40 MHz,
       and a luma-step frame), and the sign-off run.
     - Closed.
   * - DR-32
     - Forwarding only a short line's last pixel left its earlier pixels
       exposed: a pixel is written up to 8 cycles after its right neighbor
       arrives, so after a line of a few pixels and a gap of a few cycles
       the next line read them before they were written. At 50 MHz a 3-pixel
       line and a 1-pixel gap, which meet the 8-cycle rule of section 7.1,
       left output lines 5 to 8 wrong at columns 0 to 3.
     - Fails on the tester
     - The classifier keeps each line's first 8 pixels and tags, and the
       next line's reads of those columns take them from that copy; it also
       covers a short line's last pixel (section 8.2). No stall.
     - Bench run test=short_line, tight gaps at 50 MHz (evidence everywhere
       and a luma step), and the sign-off run.
     - Closed.
   * - DR-33
     - The core rings, 13 um wide on TopMetal2 along the north and south
       sides, ran 3 um apart over 2,400 um. Beside a TopMetal2 line wider
       than 5 um, over a run of more than 50 um, the PDK's rule TM2.bR asks
       for 5 um: 2 markers, at (1529.52, 337.82) and (1529.52, 2720.20). The
       sign-off drc run gave none, since the PDK's deck measures the rule
       with KLayout's shielding on (section 5).
     - Fails sign-off
     - The rings stand 5 um apart. The project step ``make tm2-space``
       measures the rule on the final GDS with shielding off.
     - make tm2-space on the final GDS and its failure cases
       (make test-tm2-space), and the sign-off run.
     - Closed.
