.. ==========================================================================
.. 26_release_1_4.rst  --  three mends laid out again, runs 26 to 28
.. ==========================================================================

Runs 26 to 28: Release 1.4, Frame-Start and Short-Line Mends
============================================================

Release 1.4 mends faults of release 1.3 (commit fc8c475) that simulation of
the RTL at the ports showed against the Admiral-SCL Specification and the
Interface Specification. None lost a frame or hung the chip, but each put
out something that the documents rule out. The mends change registers in
seven units, so the chip is laid out again from the RTL by the flow of
release 1.2 instead of a second functional ECO on release 1.3's layout
(section 2). The same runs sign off the crossing waivers, now scoped by mode.

1. The faults and their mends
-----------------------------

1.1 Panel timing in an output frame's first cycle (DR-29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The panel timing copies are loaded on the gated clock of ``reg_file`` in the
cycle after ``timing_gen`` registers out_frame_start, so the first cycle of
every output frame built its line stream from the previous frame's OUT_HSYNC
and OUT_VSYNC. In that cycle ``reg_file`` now passes the registers
themselves, whose values the copies take at its end (7 multiplexers, no
register). ``+test=out_frame_start`` writes the two widths and then starts
frames three ways, on release 1.3's RTL and on release 1.4's::

    release 1.3:
    ERROR 121770 ns [out_frame_start]: out_frame_start: vout_hs high in the first cycle of the locked frame, OUT_HSYNC is 0
    ERROR 257420 ns [out_frame_start]: out_frame_start: vout_hs low in the first cycle of the frame, OUT_HSYNC is 41
    ERROR 257420 ns [out_frame_start]: out_frame_start, locked frame: vout_hs pulse 1 of 40 cycles, OUT_HSYNC is 41
    ERROR 325880 ns [out_frame_start]: out_frame_start: vout_vs high for 1 cycles in free run, OUT_VSYNC is 0
    BENCH FAIL 5 errors
    release 1.4:
    FIGURE cycles 32753
    BENCH PASS

1.2 Input frame copies on the output side (DR-30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input frame copies load when a frame's first pixel leaves the FIFO, and
the writer's frame start, which ends the old output frame in ``timing_gen``,
comes about ten cycles later. In between, the scheduler, reader,
``scale_dda`` and ``class_decision`` already followed the new frame's
values, so a line of the old frame waiting in its blanking was judged with
the new ring size or height. The output side now takes a second copy, loaded
from the first at the writer's frame start (101 registers: IN_WIDTH and
IN_HEIGHT for the output side, the steps, the inits, CLS_SHARP and the
region limits). ``+test=in_frame_start`` cuts a 1024-wide frame after 12
lines so that output line 10 waits for input line 12, and starts the next
frame 25 us later, when the waiting line's window has closed for a ring of
four lines but not for its own ring of eight::

    release 1.3:
    ERROR 801610 ns [in_frame_start]: in_frame_start, 1920 next: 1 output lines between the input frame start and the vertical sync
    ERROR 803260 ns [in_frame_start]: in_frame_start, 1920 next: after the next input frame start: STATUS 0x0029, expected 0x0028 under mask 0x0029
    ERROR 1190910 ns [in_frame_start]: in_frame_start, 8 lines next: 1 output lines between the input frame start and the vertical sync
    BENCH FAIL 3 errors
    release 1.4:
    FIGURE cycles 119381
    BENCH PASS

The same case with the same width on both frames passed on both.

1.3 Reads of a short line's pixels by the next line (DR-31, DR-32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer issues its reads of the lines above at the decode stage, three
stages ahead of the classifier, and writes a pixel up to 8 cycles after its
right neighbor's decode; a short line's last pixel is scored only when the
next line starts. The next line decodes column x at least x + 1 cycles after
the line above's column x + 1 (x cycles after its own start for a short
line's last pixel), so its reads of columns 0 to 7 could return the slot's
older word after a line of 8 pixels or fewer.

The first mend (commit 7ddabae) forwarded only a short line's last pixel.
A probe of the bench then sent a 3-pixel line with a 1-pixel gap at 50 MHz,
within the 8-cycle rule of section 7.1, and output lines 5 to 8 came out
wrong at columns 0 to 3, from the line's earlier pixels. The mend of release
1.4 (commit f4abad5) keeps a copy of each line's first 8 pixels, as they
arrive, and of their tags from stage 2; the writer marks every read of
columns 0 to 7 that the line above reached, and such a read takes its pixel
and tag from the copy. Columns beyond a short line's length still read the
older word, as section 8.2 requires. It adds 182 registers and no stall.
Reads of line n by lines n + 2 and n + 3 come at least one cycle after the
writes, by the first rule of section 7.1 (line and gap at least 8 cycles);
a probe that flagged every read before its write found only marked reads
from line n + 1.

``+test=short_line`` sends lines of 1 to 8 pixels after a frame whose tags
are all 0, at 100 MHz and 40 MHz with evidence everywhere, at 100 MHz with a
luma step, and at 50 MHz with the shortest gaps that section 7.1 allows, with
evidence everywhere and with a luma step. Class 1 has an identity kernel and
class 0 a zero kernel, so each output pixel shows its class, and the bench
computes the expected class of each pixel from its own model of the line
memory::

    release 1.3:                              BENCH FAIL 51 errors
    first mend (last pixel only):             BENCH FAIL 13 errors, all in the two tight-gap parts
    release 1.4:                              FIGURE cycles 349560
                                              BENCH PASS
    release 1.4, pixel copy not used:         BENCH FAIL 8 errors (3 in the tight-gap luma step)
    release 1.4, tag copy not used:           BENCH FAIL 49 errors (13 in the tight-gap parts)

Every other bench run passed on release 1.4's RTL in the simulator and in
the sign-off command's bench.

2. A new layout instead of a second ECO
---------------------------------------

Release 1.3 was itself a functional ECO on release 1.2's routed layout. The
mends change registers in seven units (``reg_file``, ``admiral_core``'s
wiring, ``line_writer``, ``pixel_classifier``, and the copies read by the
scheduler, reader, ``scale_dda`` and ``class_decision``), 101 registers of
them on the output side alone, so a second ECO would patch a layout that
is already patched. The flow of release 1.2 lays the chip out from the RTL
in minutes on this machine, so the build now does that: the floorplan starts
from the synthesis of the RTL, and the post-route repair writes the final
database. The release 1.3 ECO's scripts and patch stay in the tree, outside
the build and CI, and ``eco/README.rst`` names the commit at which they run
(3592a31).

Run 26 tried the flow on release 1.3's RTL (commit 3592a31 with the new
Makefile), before any mend: 34,843 cells, a die of 3,046 um, and after the
post-route repair a slack at the flow's own extraction of +0.524 ns (setup,
slow) and +0.108 ns (hold, fast), with no router violation, in 4 min 34 s
from synthesis to the routed database. That decided the new layout.

3. Run 27 and what it showed about the flow
-------------------------------------------

Run 27 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=11`` from a
clean clone of commit b34ac21 (the first two mends and the last-pixel
forwarding). The sign-off command ended::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 15 runs (at most 12)
    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst
                 u_core.u_clk_rst.u_vin_mux.u_cell/S 2.738 ns (at most 2.507),
                 u_core.u_clk_rst.u_spi_mux.u_cell/S 2.696 ns (at most 2.507)
    FAIL  clocks       25 of 27 items passed
            fail port_skew/func/slow_1p08V_125C/clk_vin: 0.55856 ns (at most 0.5),
                 u_core.u_vin_capture.pin_de$_DFF_PN0_/CLK at 1.176, mean 1.734;
                 21 of 26 port registers over
    SIGNOFF FAIL admiral (not signed off): 27 passed; failed: design, clocks, electrical

and the project's floorplan check on its routed layout found a scan hop of
2,744 um against 1,500. Every other check passed, crossings with the scoped
waivers included (18 of 18), gate simulation 30 of 30 and mutants with one
survivor. The layouts of the next commits showed the same faults and one
more, and each was mended in the flow before the run that signed off:

- The sign-off bench takes at most 12 runs. The three new tests now run
  inside ``test=frames`` (the two frame-start tests) and ``test=dr08`` (the
  short-line test), and each can still be run alone by its name.
- Sign-off holds registers on port paths to within 0.5 ns of their domain's
  mean clock arrival. The capture registers' own branch from the clk_vin
  multiplexer is far shorter than the FIFO's tree, which runs through the
  entry clock gates: 0.56 ns ahead of the mean on run 27's layout and 0.92
  ns at the flow's extraction on the next. The clock tree stage now adds
  buffers at the capture root until clk_vin spreads over at most 0.45 ns in
  the flow mode at the slow corner, derates included.
- The test-mode decode that selects both clock muxes is a constant in every
  mode, so repair left a 1x buffer on 0.49 pF of wire (3.575 ns of slew on
  the next layout). A dont-touch 8x buffer beside each of its drivers now
  takes the wires.
- On commit b35034b's placed layout vout_r[7]'s output register, the last
  flop of chain 7, lay 251 um from its shift multiplexer against 100 um.
  Placement now holds the vout_r output registers at their pads, as it holds
  the capture registers.

Runs 28 and 29 (``make signoff`` of commits 53ef0d4 and b35034b) were stopped
during their rebuild when these were found on the working layout, and left
no result.

4. Run 30: the sign-off of release 1.4
--------------------------------------

Run 30 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=11`` from a
clean clone of commit f6a4227 with an empty build folder and an empty HOME.
Synthesis gave 36,301 cells (5,473 registers), and the die is 3,059 um a
side. Global routing left 33 tracks over the reserve on 33 gcell edges,
none short of tracks, and detailed routing and the post-route repair left no
violation and no antenna. The routed DEF (MD5
92343e00fbe3497cf739a5ca398f2832) and GDS (MD5
5f3d69202d480fdc61141ffc85e111dd) are the same files as the working build
of the same commit.

.. image:: ../doc/images/admiral_layout.png
   :width: 320px
   :alt: routed layout of release 1.4, run 30

The sign-off command took 3,056 s::

    PASS  crossings    18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): rtl/class_decision.sv:110: u_core.u_class_decision.region is never reset
    PASS  electrical   28 of 28 items passed
    PASS  clocks       27 of 27 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       10 of 10 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=36301 die_area_um2=9.3575e+06 cell_area_um2=7.5209e+05
             wire_length_um=3.5483e+06 power_mw=184.08 setup_slack_ns=1.0145
             hold_slack_ns=0.098435 timed_endpoints=48044 exceptions=21
    SIGNOFF PASS admiral: 30 passed; not applicable: frozen, rebuilt, levels, record

The table compares the main figures with run 21, the record of release 1.3.

=====================================  =====================  =====================
Figure                                 Run 21 (release 1.3)   Run 30 (release 1.4)
=====================================  =====================  =====================
Synthesized cells                      34,815                 36,301
Die                                    3,045 um               3,059 um
Cell area                              714,940 um2            752,094 um2
Wire                                   3.330 m                3.548 m
Setup slack, func and bist, slow       +0.568 ns              +1.014 ns
Setup slack, shift, slow               +1.520 ns              +2.219 ns
Hold slack, every mode and corner      +0.086 ns              +0.098 ns
Port skew (sign-off clocks figure)     not recorded           0.353 ns
Virus power                            183.54 mW              184.08 mW
IR drop at virus power, VDD / VSS      0.273% / 0.275%        0.298% / 0.283%
Lines / branches covered               97.05% / 95.83%        97.49% / 96.15%
Mutants caught, all / control          29 of 30 / 20 of 20    29 of 30 / 20 of 20
=====================================  =====================  =====================

The worst setup paths of func and bist at the slow corner are now those of
the input bus into the capture registers (vin_r[2] at +1.014 ns), each with
about 2.2 ns of hold delay from the pad (``make input-bus``). The RTL
comparison notes
that 330 of its 19,535 compare points (horizontal filter registers) rest on
20,000 random cycles, as 334 of 18,497 did in release 1.3.

The project's own steps on the same build (``12 passed, 1 failed``)::

    PASS  signoff          3056 s
    PASS  equiv-final       109 s   (EQUIVALENT, checked certificate; the RTL that
                                     reads CTRL bit 5 as 0: NOT-EQUIVALENT at spi_miso)
    PASS  check-floorplan     6 s
    PASS  scan-sim           10 s
    PASS  reset-sim           7 s
    PASS  bist-sim            3 s
    PASS  timeout-sim         2 s
    PASS  ir-hotspots         7 s
    FAIL  power-compare     887 s
    PASS  timing-report     138 s
    PASS  ir-report           7 s
    PASS  fill-coupling     383 s
    PASS  pad-order           1 s

The power comparison fails as ``signoff/pending`` lists it::

    FAIL full1600: filters 10.77 mW is not below virus's 8.35 mW
    FAIL busy1440: total 221.78 mW is not below virus's 184.08 mW; filters 13.29 mW is not below virus's 8.35 mW

busy1440 stays under 1.25 times the virus power (230.1 mW) and drops 0.349%
(VDD) and 0.340% (VSS) at its own power, 0.436% and 0.425% at 1.25 times
it. Fill coupling (the sign-off database extracted again with the GDS fill
as grounded metal)::

    PASS func slow setup 1.014 -> 0.979 ns, hold 0.311 -> 0.319 ns
    PASS func fast setup 2.322 -> 2.323 ns, hold 0.098 -> 0.099 ns
    PASS shift slow setup 2.219 -> 1.876 ns, hold 0.311 -> 0.319 ns

The floorplan check on the routed layout gave chains of 681 to 688 flops,
heads 81 um from the scan input pads, tails 8 to 11 um from the shift
multiplexers, 108.9 mm of flop-to-flop wiring and no hop over 1,038 um.
``make input-bus`` on the same layout gave the capture tree 1.48 to 1.53 ns
from the clk_vin pad's core pin at the slow corner, and every clk_vin
register 1.48 to 1.72 ns.

The Timing Report, the IR Report with its drop maps and the hot-spot list
were written again from run 30 (``make timing-report ir-report
REPORT_LABEL='run 30' REPORT_COMMIT=f6a4227`` and ``make hotspot-list
HOTSPOT_AFTER='run 30 (f6a4227)'`` in its checkout), and
``30_worst_paths.rst`` is the Timing Report's excerpt of the worst paths.
The layout picture above is ``make layout-picture`` of run 30's DEF.

5. Crossing waivers
-------------------

The waivers of rst_n are scoped by mode. The one for the registers behind
the two reset synchronizers names their modules (every core module but the
SPI slave), and it, the SPI waiver and the synchronizer waiver cover bist as
well as func. Only shift, where the synchronizers pass rst_n straight
through, keeps a waiver on every rst_n crossing. The FIFO waiver's reason and
specification section 3.6 now say that the Gray read pointer can step
several codes in a cycle while read_ready is low, and why the write side
never uses such a value. With the SPI waiver left out of a copy of the
configuration, ``--only crossings`` failed::

    FAIL  crossings    15 of 17 items passed
            fail unlisted/func: 65 crossings with no [[crossing]] entry: rst_n
                 (asynchronous) to u_core.u_spi_slave.word_addr[6] (clk_spi).
    SIGNOFF FAIL admiral

and with the committed waivers it passed 18 of 18, in run 27 and in run 30.
The old blanket waiver would have let that removal pass in func.

6. Extra DRC rules, stricter antenna deck and the GDS
-----------------------------------------------------

Both ran on the GDS of a build of commit f6a4227 in the working checkout,
the same file as run 30's (MD5 5f3d69202d480fdc61141ffc85e111dd):

- ``signoff run signoff/admiral_extra.toml -j 3 --only drc``::

      PASS  drc          3 of 3 items passed, 3014 s
              note: not counted: 1063 markers inside black boxes, where a bond
                    pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4,
                    Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

- The stricter antenna deck of ``signoff help closing``: 31 rule
  categories and no marker, 1,886 s.

KLayout reads five no-fill polygons (datatype 23) of more than 4,095 points:
4,296 and 4,354 on Metal3, 5,590 and 6,246 on Metal4, 7,250 on Metal5. They
are within the GDSII limit of 8,191.

7. Not done, and limits seen
----------------------------

- ``make signoff`` with the release bars (``--release``), which compares
  its figures with ``runs/signoff.csv``, was not run on release 1.4: run 30
  renewed that record instead. Every check of the release bars passed in run
  30, but the record comparison itself has not run.
- The clock power of each mesh cell (``make clock-clusters``) was not
  measured on release 1.4.
- The virus with OUT_6BIT set was measured on release 1.3's layout only
  (run 20).
- One mutant survives, as in release 1.3: the class decision's region
  register without its reset (run record 23, section 5).
- The waiver for the registers behind the reset synchronizers names
  modules, so a raw use of rst_n inside one of them would still pass.
- The flow and sign-off count cells differently: 36,329 in the flow's
  synthesis log, 36,301 in the sign-off figure ``synth_cells``.

8. CI
-----

``.ci/run`` on a clean clone of commit 638976a with an empty HOME and an
empty build folder: ``11 passed, 0 failed`` in 2,423 s. The sign-off step
took 2,135 s of it, against about 1,600 s for the whole run before release
1.4, because the bench runs ``test=frames`` and ``test=dr08`` now carry the
frame-start and short-line tests and the mutant draw repeats them.
