.. ==========================================================================
.. 16_release_1_2.rst  --  scan input keep-outs, runs 16 to 18, release 1.2
.. ==========================================================================

Runs 16 to 18: Scan Input Keep-outs and Release 1.2
===================================================

Against release 1.1 (commit 6df8634, run 14), release 1.2 brings the scan
chain order from the placement and the crossing bounds scoped to their
crossings (both in run 15), and the metal fill without the scan input
keep-outs (section 1). The RTL is unchanged, frozen at commit e7c8e70.

Run 16 is ``make signoff SIGNOFF_JOBS=10`` from a clean checkout of commit
f2d17c3, the last layout change, with an empty build folder. The sign-off
command passed with the release bars, but the project's pad-order step
failed on a stale document (section 3). The six commits after it change
documents, the open row and a default name in the Makefile only, and run 17
is the same command from a clean checkout of the last of them, commit
e9d6737 (section 6). A first try of run 17, from commit a4ad379, was cut off
in its sign-off step when its machine was shut down, and left no result.

.. image:: ../doc/images/admiral_layout_run15.png
   :width: 320px
   :alt: routed layout of runs 15 to 17

The picture above was drawn from run 16's routed database (``make
layout-picture`` in its checkout) and is the same file as run 15's, since
the routed DEF of run 16 is the same file as run 15's (MD5
efc5f605bcf67dc1266e9719994cd339). It shows no fill.

1. Scan input keep-outs
-----------------------

Release 1.1 kept the metal fill 2 um away from the scan input wires on
their own layer and 1 um on the layers above and below, because those paths
ran 2.7 to 3.1 mm from the vin_r pads to the chain heads and had to fit
between setup in func and hold in shift. Since run 15 each chain starts at
the capture register of its vin_r pin, 82 um from the pad.

Two GDS of run 15's routed database were made, one with the no-fill shapes
of release 1.1 over the clock and scan input wires (24,196 clock and 100
scan input segments) and one with the shapes over the clock wires alone.
``make fill-coupling`` then extracted run 15's sign-off database with each
GDS's fill as grounded metal and timed every mode and corner. The step now
times the eight scan input paths apart in both passes. Their worst slack, in
ns, over the eight chains:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, no fill
     - With fill, keep-outs
     - With fill, none
     - Hold, no fill
     - With fill, keep-outs
     - With fill, none
   * - func and bist, slow
     - 1.297
     - 1.301
     - 1.297
     - 1.626
     - 1.621
     - 1.623
   * - func and bist, fast
     - 2.446
     - 2.448
     - 2.446
     - 1.228
     - 1.226
     - 1.227
   * - shift, slow
     - 28.477
     - 28.489
     - 28.485
     - 0.874
     - 0.860
     - 0.862
   * - shift, fast
     - 29.233
     - 29.238
     - 29.236
     - 0.911
     - 0.906
     - 0.907

Without the keep-outs the fill moves no scan input path by more than
0.011 ns, and the worst of them keeps 0.862 ns of hold slack with fill. The
worst slack of every scene with fill was the same for both GDS to the
digit (func and bist slow setup 0.568 -> 0.473 ns, shift slow setup 1.526 ->
1.275 ns, fast hold 0.086 -> 0.091 ns), since it is set elsewhere. The scan
input keep-outs are therefore dropped (``flow/no_fill.tcl``; specification,
section 4.4). The keep-outs over the clock wires stay. Area kept free of fill
(``build/final/blocked.log``), in mm2:

=========  =====  =====  =====  =====  =====  =========
Layer      M1     M2     M3     M4     M5     TopMetal1
=========  =====  =====  =====  =====  =====  =========
Release    0.102  0.248  0.332  0.416  0.364  0.131
1.1 rules
Clock      0.100  0.245  0.330  0.416  0.364  0.131
only
=========  =====  =====  =====  =====  =====  =========

The project's own fill gave the same lowest density window after it on each
layer for both GDS (Metal5 26.9%, the lowest).

2. Run 16: sign-off
-------------------

The whole command took 6,846 s (1 h 54 min): 24 minutes to the hand-off
views, 3,275 s in the sign-off command and 36 minutes in the own steps, 16 of
them in the power comparison. The GDS of run 16
(MD5 fb1bd469658be2df29fcaf013d9dab09) is the same file as the trial GDS
of section 1 without scan input keep-outs.

::

    PASS  lock design size structure crossings antenna placement equiv
          grid parasitics electrical slack corners routing bench coverage
          constrained clocks exceptions sdc power macros ir rtl gatesim
          mutants goals record
    PASS  drc          3 of 3 items passed, 3130 s
            note: the kit's extra rules were not run: this is a release of
                  over 10,000 cells
    PASS  lvs          25 of 25 items passed, 3266 s
    PASS  ir           drop/VDD 0.27225 % (at most 1.6), 3.27 mV
                       drop/VSS 0.2745 % (at most 1.6), 3.29 mV
    PASS  mutants      2 of 2 items passed, 1896 s
            note: survivor 19 (all): rtl/class_decision.sv:110:
                  u_core.u_class_decision.region is never reset
            note: survivor 27 (all): rtl/scan_tie.sv:16: u_scan_tie[1].low
                  stuck at 1 at pin A of u_scan_tie[1].u_buffer
    figures: synth_cells=34839 die_area_um2=9.272e+06
             core_area_um2=5.4452e+06 cell_area_um2=7.1205e+05
             wire_length_um=3.2995e+06 power_mw=183.38 setup_slack_ns=0.56817
             hold_slack_ns=0.08557
    SIGNOFF PASS admiral: 30 passed; not applicable: frozen, rebuilt, levels,
                 faults

The record check compared the main figures with ``runs/signoff.csv`` of run
15 and found all of them within its bar. The two surviving mutants are those
of run 06, which change nothing at the ports (``06_whole_signoff.rst``). Worst slack of each mode and
corner, in ns:

=======  ===============  ===============  ===============  ===============
Mode     Setup, slow      Hold, slow       Setup, fast      Hold, fast
=======  ===============  ===============  ===============  ===============
func     +0.568           +0.288           +2.443           +0.086
shift    +1.526           +0.288           +6.655           +0.086
bist     +0.568           +0.288           +2.443           +0.086
=======  ===============  ===============  ===============  ===============

The func and bist worst setup path runs inside the line writer
(``hold_index[0]`` to ``write_data[0][15]``), the worst hold path is the
coefficient queue into the horizontal coefficient SRAM's ``A_DIN[10]`` at
the fast corner, and the worst func output path still starts at a BIST fail
flag (``u_mbist.fail_map[6]`` to vout_hs, +1.452 ns; Timing Report, section
7). Against release 1.1 (run 14): setup +0.090 -> +0.568 ns, hold +0.082 ->
+0.086 ns, signal wire 3.60 -> 3.30 m, virus IR drop VDD 0.279 -> 0.272%
and VSS 0.288 -> 0.275%.

3. Run 16: the project's own steps
----------------------------------

::

    PASS  check-floorplan  9 s
    PASS  scan-sim  21 s         SCAN PASS: 8 chains, 3210 shift cycles at 25.0 MHz
    PASS  reset-sim  15 s
    PASS  bist-sim  9 s          BIST PASS: done after 20492 core cycles at 100 MHz
    PASS  timeout-sim  1 s
    PASS  ir-hotspots  12 s
    FAIL  power-compare  939 s
          FAIL full1600: filters 10.74 mW is not below virus's 8.32 mW
          FAIL busy1440: total 219.22 mW is not below virus's 183.38 mW;
               filters 13.24 mW is not below virus's 8.32 mW
    PASS  timing-report  300 s
    PASS  ir-report  16 s
    PASS  fill-coupling  817 s
    FAIL  pad-order  3 s
          doc/pad_order.rst was out of date with the layout and is now
          rewritten: commit it
    10 passed, 2 failed

power-compare fails as listed in ``signoff/pending``. pad-order failed
because ``doc/pad_order.rst`` was still the one of release 1.1's layout.
Synthesis of the scoped crossing constraints (run 15) gave 27 fewer cells,
the floorplan sized the die from them at 3,045 um instead of 3,046, and the
north and east bond pads moved 1 um inward. Every rule of the pad order
passed; only the positions in the committed document were stale. The
regenerated document is commit 94b29ce.

The floorplan check of the routed layout:

::

    pass  scan chains: lengths [641, 642, 637, 636, 636, 641, 635, 641]
    pass  scan heads: distance from scan input pad [82, 82, 82, 82, 82, 82,
          82, 82] um, at most 100
    pass  scan tails: distance to shift mux [19, 12, 8, 9, 12, 13, 10, 9] um,
          at most 100
    pass  scan wiring: flop to flop 102.4 mm over 5101 hops, at most 120 mm
    pass  scan longest hop: 1246 um (chain 7 u_core.u_line_writer.
          decode_line[6] to u_core.u_timing_gen.vout_r[7]), at most 1500

Against release 1.1 (run 14): heads 2,743 to 3,056 um, tails 1,133 to
2,055 um, wiring 260.7 mm, longest hop 1,667 um.

Power and IR drop of each workload (power comparison of run 16, typical
corner):

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Filters (mW)
     - Clock tree (mW)
     - VDD drop
     - VSS drop
   * - virus
     - 183.38
     - 8.32
     - 7.87
     - 0.272%
     - 0.275%
   * - full1600
     - 137.59
     - 10.74
     - 10.19
     - 0.208%
     - 0.190%
   * - busy1440
     - 219.22
     - 13.24
     - 9.94
     - 0.331%
     - 0.312%

At 1.25 times its own power busy1440 drops 0.414% (VDD) and 0.390% (VSS),
against 2% (IR Report, generated from this run).

4. Fill coupling
----------------

The fill-coupling step of run 16, on its own sign-off folder and GDS, gave
the figures of the trial without scan input keep-outs in section 1, to the
digit:

::

    PASS func slow setup 0.568 -> 0.473 ns, hold 0.288 -> 0.291 ns
    PASS func fast setup 2.443 -> 2.444 ns, hold 0.086 -> 0.091 ns
    PASS shift slow setup 1.526 -> 1.275 ns, hold 0.288 -> 0.291 ns
    PASS shift fast setup 6.655 -> 6.581 ns, hold 0.086 -> 0.091 ns
    PASS bist slow setup 0.568 -> 0.473 ns, hold 0.288 -> 0.291 ns
    PASS bist fast setup 2.443 -> 2.444 ns, hold 0.086 -> 0.091 ns

5. Hot spots, clock buffers and reports
---------------------------------------

``make hotspot-list`` with run 16 as the run after the fixes rewrote
``doc/hotspots.rst``: 30 virus and 12 busy1440 hot spots, none over the
limit. The virus's worst drop over its hot spots fell from 7.21 to 3.27 mV
(VDD) and from 6.18 to 3.29 mV (VSS) between run 06 and run 16; busy1440's
from 8.09 to 3.97 mV and from 6.90 to 3.75 mV.

``make clock-clusters`` on run 16 counted 1,757 clock cells in 162 mesh
cells. 27 mesh cells hold more than 8 clock cells (16 at most), one draws
0.11 mW of clock power and none more, and the worst instance drop at a clock
cell is 3.25 mV (VDD) and 3.20 mV (VSS). The clock tree draws 7.9 mW of the
virus's 183.4 mW. The spreading step tried on run 14 (``15_clock_spread_trial.rst``)
lowered no drop, so clock buffers stay where the tree builder put them.

The Timing Report, the IR Report, ``16_worst_paths.rst`` and the hot-spot
list were generated from run 16's folders in a clean checkout
(``REPORT_LABEL='run 16, make signoff from a clean checkout of commit
f2d17c3'``). ``make input-bus`` in run 16's checkout gave the clk_vin pad
1.194 ns and its tree 1.077 to 1.126 ns to the capture registers at the slow
corner; the worst input bit keeps 0.585 ns of func setup and 0.897 ns of
shift hold slack there.

6. Run 17: release 1.2
----------------------

Run 17 is ``make signoff SIGNOFF_JOBS=10`` from a clean checkout of commit
e9d6737 with an empty build folder. It took 5,378 s (1 h 30 min): about
22 minutes to the hand-off views, 2,741 s in the sign-off command and
1,327 s in the own steps, 584 s of them in the power comparison. The routed
DEF (MD5 efc5f605bcf67dc1266e9719994cd339) and the GDS (MD5
fb1bd469658be2df29fcaf013d9dab09) are the same files as run 16's, and
global routing ended with the same 15 tracks of overflow.

::

    PASS  lock design size structure antenna equiv crossings placement
          grid bench parasitics electrical slack corners coverage clocks
          constrained exceptions sdc routing macros rtl power gatesim
          mutants goals record
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  lvs          25 of 25 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2734 s
            note: the kit's extra rules were not run: this is a release of
                  over 10,000 cells
    figures: synth_cells=34839 cell_area_um2=7.1205e+05
             wire_length_um=3.2995e+06 power_mw=183.38 setup_slack_ns=0.56817
             hold_slack_ns=0.08557 timed_endpoints=45109 exceptions=21
    SIGNOFF PASS admiral: 30 passed; not applicable: frozen, rebuilt, levels,
                 faults

The own steps:

::

    PASS  check-floorplan  8 s
    PASS  scan-sim  14 s         SCAN PASS: 8 chains, 3210 shift cycles at 25.0 MHz
    PASS  reset-sim  11 s
    PASS  bist-sim  6 s          BIST PASS: done after 20492 core cycles at 100 MHz
    PASS  timeout-sim  1 s
    PASS  ir-hotspots  12 s
    FAIL  power-compare  584 s
          FAIL full1600: filters 10.74 mW is not below virus's 8.32 mW
          FAIL busy1440: total 219.22 mW is not below virus's 183.38 mW;
               filters 13.24 mW is not below virus's 8.32 mW
    PASS  timing-report  176 s
    PASS  ir-report  9 s
    PASS  fill-coupling  504 s
    PASS  pad-order  2 s
    11 passed, 1 failed

power-compare fails as listed in ``signoff/pending``, with run 16's figures
to the digit. The floorplan check and fill coupling gave the lines of
sections 3 and 4 again. The timing-report and ir-report steps rewrote
``doc/timing.rst`` and ``doc/ir_report.rst`` in the checkout, and the only
lines that changed are those naming the run. ``make hotspot-list`` and
``make clock-clusters`` on run 17's folders, run afterwards in its checkout,
gave ``doc/hotspots.rst`` unchanged and the clock-cell figures of section
5. The committed documents therefore keep run 16's name.

A first try of run 17, from commit a4ad379, was cut off in its sign-off
step when its machine was shut down. It left no result.

7. Extra rules and antenna
--------------------------

Both ran once on run 17's GDS (the file above), outside ``make signoff``:

- The PDK's extra DRC rules, ``signoff run signoff/admiral_extra.toml -j 3
  --only drc`` (4,911 s): ``PASS  drc  3 of 3 items passed``. The 1,063
  markers where a bond pad meets its I/O cell lie inside black boxes and are
  not counted, as in the main run.
- The stricter antenna deck, as ``signoff help closing`` gives it for
  ihp-sg13g2 (``klayout -b -r strict.drc`` with topcell admiral, 2,467 s):
  31 rule categories and no marker.

While reading the GDS, klayout warned five times that a record was longer
than 0x8000 bytes and read its length as unsigned. A query of the GDS found
five no-fill polygons with 5,354 to 7,928 points: one on Metal3, three on
Metal4 and one on Metal5 (datatype 23). These are the merged keep-outs over
the clock wires. They stay within the GDSII limit of 8,191 points, but a
reader that takes record lengths as signed would refuse them. This is not
mended: splitting them is a GDS change after the release.

8. Run 18: whole sign-off with --record
---------------------------------------

``runs/signoff.csv`` came from run 15, on the layout before the scan input
keep-outs were dropped. Run 18 is ``signoff run signoff/admiral.toml -j 10
--record`` in run 17's checkout, on its release layout, with a folder of its
own. It took 2,530 s and ended::

    figures: synth_cells=34839 cell_area_um2=7.1205e+05
             wire_length_um=3.2995e+06 power_mw=183.38 setup_slack_ns=0.56817
             hold_slack_ns=0.08557 timed_endpoints=45109 exceptions=21
    SIGNOFF PASS admiral: 29 passed; not applicable: frozen, rebuilt, levels,
                 faults, record

It wrote ``runs/signoff.csv`` byte for byte as committed, so the record
that runs 16 and 17 compared with is the record of the release layout. Run
18 ran after run 17 rather than before it. Since the file did not change,
the release commit needs no new release run.

9. Not done, and limits seen
----------------------------

- The sign-off command's rtl check passed in runs 17 and 18 with the note
  ``not a full proof: 334 of 18443 compare points rest on 20000 random
  cycles`` (``u_core.u_horizontal_filter.half_lower[50]`` and others). After
  run 17, ``make equiv`` in its checkout compared the placed netlist with the
  RTL and ended ``EQUIVALENT`` with a checked certificate, with scan_en held
  at 0 and 28 boxes (SRAM and pad cells) compared at their pins alone.
- The extra rules and the stricter antenna deck are not part of
  ``make signoff``, so CI does not run them.
- The line SRAM inputs' worst hold slack in run 17 is +0.094 ns (func,
  fast, ``g_sram[2]`` ``B_MEN``), by a query of run 17's sign-off database
  and fast parasitics. No such query was made on release 1.1, whose five
  worst hold paths of each scene held no line SRAM input (the fifth was
  +0.094 ns at the fast corner).
