.. ==========================================================================
.. 12_slit_joins_fill.rst  --  slit pad joins, record run, filled extraction
.. ==========================================================================

Run 12: Slit Pad Joins, Record Run and the Filled Extraction
============================================================

The kit's extra DRC rules had found 8 supply pad joins of run 10 wider than
30 um without slits (Slt.c.TM1 and Slt.c.TM2 on run 11's GDS). The floorplan
script now draws each join as strips of at most 28 um, 5 um apart (commit
f8e6b48). The first layout with strips left 32 router violations: 30
off-grid edges, because the strip width was not rounded to the manufacturing
grid, and 2 TopMetal2 spacing faults on VSS at the east and west pads, where
a gap between strips cut through one of the ring generator's own 8 um pad
straps and left a 1 um notch. Strip widths are now whole multiples of
0.01 um, and a gap that would cross such a strap moves below it, so the
strap lies inside a strip. Detailed routing then ended with no violation.
The joins went from 10 shapes to 21 strips of 13.3 to 27.3 um.

1. Record run
-------------

A whole sign-off run with ``--record`` on the layout of f8e6b48
(``signoff run signoff/admiral.toml -j 10 --record``) took 53 minutes:

::

    PASS  lvs          25 of 25 items passed, 3152 s
    PASS  drc          3 of 3 items passed, 3177 s
    PASS  ir           drop/VDD 0.27917 % (at most 1.6), 3.35 mV
                       drop/VSS 0.28817 % (at most 1.6), 3.46 mV
    figures: synth_cells=34866 die_area_um2=9.2781e+06 cell_area_um2=7.099e+05
             wire_length_um=3.6015e+06 power_mw=183.1 setup_slack_ns=0.090036
             hold_slack_ns=0.082356
    SIGNOFF PASS admiral: 29 passed; not applicable: frozen, rebuilt, levels,
                 faults, record

runs/signoff.csv was renewed from it (commit 5b073db). The table compares
it with run 11.

==============================  ===============  ===============
Figure                          Run 11           Run 12
==============================  ===============  ===============
Setup slack, worst mode, slow   +0.090 ns        +0.090 ns
Hold slack, worst corner        +0.080 ns        +0.082 ns
VDD worst drop (virus)          3.32 mV          3.35 mV
VSS worst drop (virus)          3.46 mV          3.46 mV
Virus power                     183.09 mW        183.10 mW
Wire length                     3.614 m          3.602 m
==============================  ===============  ===============

The strips cost VDD 0.03 mV, and the rest moved within the router's
variation.

2. Extra DRC rules and the stricter antenna deck
------------------------------------------------

Both ran once on the GDS of this run:

- ``signoff run signoff/admiral_extra.toml -j 3 --only drc`` (93 minutes):
  ``PASS drc 3 of 3 items passed``, with no marker in any of the six extra
  rule decks. The 8 slit markers of run 11 are gone.
- The stricter antenna deck, built from the kit's antenna deck as the sign-off
  command's closing notes for ihp-sg13g2 give it: no marker. The one gate of
  run 11 (ratio 188.7) is not flagged on the new route.

3. Metal fill coupling from the filled layout
---------------------------------------------

``make fill-coupling`` no longer bounds the fill from its keep-out. The fill
rectangles of the final GDS (the kit's and the project's own, Metal1 to
TopMetal2, 1,185,657 rectangles) are added to a copy of the sign-off run's
database as wiring of VSS, and the copy is extracted with the sign-off run's
own rules, cut resistances and commands. The same extraction without fill
gives every one of the 44,569 nets the capacitance of the sign-off
parasitics, and the step stops otherwise. Each mode and corner is then timed
with both. Before the step was written, a few VSS bars placed by hand beside
and over chosen nets showed that the extractor counts ground shapes as
context (0.033 to 0.036 fF/um for a bar 0.5 um beside a Metal3 wire).

The run on this layout, in ns (FILL_RUN was this run's folder):

=======  ======  ===========  ===========  ===========  ===========
Mode     Corner  Setup        With fill    Hold         With fill
=======  ======  ===========  ===========  ===========  ===========
func     slow    +0.090       -0.069       +0.295       +0.279
func     fast    +2.125       +2.092       +0.082       +0.083
shift    slow    +2.178       +2.058       +0.193       -0.057
shift    fast    +6.887       +6.850       +0.082       +0.083
bist     slow    +0.090       -0.069       +0.295       +0.279
bist     fast    +2.125       +2.092       +0.082       +0.083
=======  ======  ===========  ===========  ===========  ===========

The fill adds 39.2 pF to the 589.0 pF of the signal nets (6.6%; median net
4.9%). Every endpoint that misses with fill is a scan data input (SCD) fed
from a pixel input pin through its hold delay: setup from vin_r[6] to
u_timing_gen.line_index[9] and hold in shift from vin_r[7] to
u_timing_gen.vout_g[6]. A one-off query of the filled parasitics with the
SCD and SCE endpoints left out (func slow, shift slow, func fast) found the
worst other setup slack at +0.447 ns and the worst other hold slack at
+0.337 ns (slow) and +0.107 ns (fast). The fill is modelled as grounded,
which couples more than the floating fill of the mask, so the misses
overstate it by an amount not known here. The item stays open as
fill-coupling, with these figures.

4. GDS scripts that could not fail
----------------------------------

KLayout exits with status 0 when a script raises SystemExit, so the checks of
the GDS merge, the Activ fill and the metal fill (a cell without layout, a
missing seal ring, a density window under 25%, fill off the grid) could never
stop the build. The Activ fill's seal query also read layer 0 when the seal
layer was missing. The scripts now print the error and exit with status 1
(commit 1c7225a). On a GDS without seal ring, both fill scripts stop with
``ERROR no seal ring in the layout`` and status 1; before the change the
Activ fill passed that GDS. The merge script's check was not seen to fail.
The layout of this run was built before that commit. Its GDS, rebuilt
with the mended scripts, is the same file (MD5 8d26524f0c39c635127558cfa397a0f7
for both), so no check of those scripts had failed unseen on it.

Not done: a model of floating fill; a fix of the scan-in paths for the fill;
the release run, which is run 13.
