.. ==========================================================================
.. 31_ring_spacing.rst  --  core rings 5 um apart, runs 31 and 32
.. ==========================================================================

Runs 31 and 32: Release 1.5, Core Rings 5 um Apart (TM2.bR)
===========================================================

A DRC run of release 1.4's GDS with the PDK's rule TM2.bR found two markers
that the sign-off command's DRC run had not shown::

    admiral:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um,
    over a run of more than 50.0 um, is 5.0 um' at (1529.52, 337.82) in
    admiral, (1529.52, 2720.20) in admiral

Release 1.5 keeps the RTL of release 1.4 and lays the chip out again with the
two core rings 5 um apart (review row DR-33).

1. The markers
--------------

TopMetal2 carries the core rings on the north and south sides, 13 um wide.
The GDS of a build of commit 58fca3e, the same file as run 30's (MD5
5f3d69202d480fdc61141ffc85e111dd), has the outer ring at y = 323.32 to
336.32 um and the inner ring at 339.32 to 352.32 um, both from x = 323.2 to
2,735.84 um, and the same pair on the north at 2,705.70 to 2,718.70 and
2,721.70 um upward. Each pair is 3 um apart over about 2,400 um. The centers
of the two gaps are the two reported points. Beside a line wider than 5 um,
over a run of more than 50 um, the rule asks for 5 um.

2. Why the sign-off DRC run was clean
-------------------------------------

The PDK's deck checks TM2.bR as the separation of all TopMetal2 from its
parts wider than 5 um (the layer sized in by 2.5 um and out again), with a
projection of more than 50 um. Its ``topmetal2`` table alone, run with the
PDK's ``run_drc.py`` (flat mode, recommended rules on) on the GDS before fill
of the same build, logged ``Executing rule TM2.bR`` and ended ``No DRC
violations detected`` in 614 s. The same separation in KLayout's Python
module (0.30.12) on that GDS gave 0 edge pairs with shielding on, KLayout's
default, and 4 with it off: the two gaps, each found from both sides, at the
reported points. With shielding on, the second ring's own drawn copy lies on
the wide part's edge and hides it from the first ring.

The sign-off command reads that deck, so it cannot report the rule for two
wide lines facing each other. ``signoff/pending`` lists this as the
``tool:`` row ``tm2-space``, and the project's own step stands in:
``scripts/check_tm2_space.py`` (``make tm2-space``) measures the same
separation with shielding off, with the rule's values read from the PDK's
rule table at run time, and fails on any marker. On run 30's GDS::

    TM2.bR on old_admiral.gds, cell admiral: space 5.0 um beside TopMetal2
    wider than 5.0 um over a run of more than 50.0 um
    TopMetal2 polygons: 369
    markers: 2
      (1529.52, 337.82) space 3.00 um, edges (2719.84,339.32;339.2,339.32) / (335.2,336.32;2723.84,336.32)
      (1529.52, 2720.20) space 3.00 um, edges (339.2,2718.7;2719.84,2718.7) / (2723.84,2721.7;335.2,2721.7)
    FAIL TM2.bR: 2 markers

``make test-tm2-space`` runs the check on five small layouts and requires
each one's marker count: two wide lines 3 um apart (1 marker, fails), a wide
and a 2 um line 4 um apart (1, fails), two wide lines 5 um apart (0), two
wide lines 3 um apart over 40 um (0) and two 4 um lines 3 um apart (0); a
missing GDS must end with status 2. ``make check`` runs these cases, and
``make signoff`` runs the check on the final GDS.

Left alone: the check reads TopMetal2's drawing layer only, as the deck
does; fill (datatype 22) and pin shapes (datatype 2) are not measured.
Inductor regions are taken out of the wide parts, as in the deck; the chip
has none.

3. The fix
----------

``flow/floorplan.tcl`` gives the rings ``-spacings 5.0`` instead of 3.0. The
ring band grows by 2 um toward the pads on every side, the pad joins end
2 um sooner, and the core, the die and the pads stay where they were. A
build in the working checkout at commit 9077a1a gave a merged GDS with no
marker, and a sign-off run of ``--only electrical,clocks,slack`` on it passed
(setup +1.020 ns, hold +0.088 ns).

4. Run 31: the record of release 1.5
------------------------------------

Run 31 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=11`` from a
clean clone of commit 0ae2619 with an empty build folder and an empty HOME,
1 h 42 min in all. Synthesis gave 36,301 cells, as for release 1.4. The
placed DEF differs from run 30's in most component lines, although only the
power grid changed before placement, so the clock trees and the routes
differ too. Global routing left 32 tracks over the reserve on 32 gcell
edges, none short of tracks. The routed DEF (MD5
2b10be27e1e427fdb71be28486a71f1c) and GDS (MD5
ee457b517460c0a4540b738b38e2f14d) are the same files as those of the
working build.

.. image:: ../doc/images/admiral_layout.png
   :width: 320px
   :alt: routed layout of release 1.5, run 31

The sign-off command took 3,267 s::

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
    figures: synth_cells=36301 die_area_um2=9.3575e+06 cell_area_um2=7.438e+05
             wire_length_um=3.5175e+06 power_mw=183.71 setup_slack_ns=1.0199
             hold_slack_ns=0.087501 timed_endpoints=48044 exceptions=21
    SIGNOFF PASS admiral: 30 passed; not applicable: frozen, rebuilt, levels, record

The table compares the main figures with run 30, the record of release 1.4.
The clock figures of run 30 come from ``--only clocks`` on a rebuild of
commit 58fca3e, whose routed DEF is run 30's (MD5
92343e00fbe3497cf739a5ca398f2832).

=====================================  =====================  =====================
Figure                                 Run 30 (release 1.4)   Run 31 (release 1.5)
=====================================  =====================  =====================
Synthesized cells                      36,301                 36,301
Cell area                              752,094 um2            743,804 um2
Wire                                   3.548 m                3.518 m
Setup slack, func and bist, slow       +1.014 ns              +1.020 ns
Setup slack, shift, slow               +2.219 ns              +2.292 ns
Hold slack, every mode and corner      +0.098 ns              +0.088 ns
Port skew figure (shift, clk_core)     0.353 ns               0.759 ns
Clock skew figure                      0.520 ns               0.948 ns
Virus power                            184.08 mW              183.71 mW
IR drop at virus power, VDD / VSS      0.298% / 0.283%        0.283% / 0.277%
Lines / branches covered               97.49% / 96.15%        97.49% / 96.15%
Mutants caught, all / control          29 of 30 / 20 of 20    29 of 30 / 20 of 20
=====================================  =====================  =====================

The port skew figure equals the largest of the clocks check's port-skew
items; in run 31 (as in run 30) that item is shift mode's
clk_core at the slow corner (u_spi_slave.tx_shift[15] at 2.141 ns against a
mean of 2.899 ns), within that item's bound of 1.2 ns. In func mode at the
slow corner clk_core spreads 0.155 ns, clk_vin 0.186 ns and clk_spi
0.002 ns (run 30: 0.147, 0.189 and 0.004 ns). The larger shift-mode spread
was not traced further.

The project's own steps on the same build (``13 passed, 1 failed``)::

    PASS  signoff          3267 s
    PASS  equiv-final       129 s   (EQUIVALENT, checked certificate; the RTL that
                                     reads CTRL bit 5 as 0: NOT-EQUIVALENT)
    PASS  check-floorplan     8 s
    PASS  scan-sim           18 s
    PASS  reset-sim           7 s
    PASS  bist-sim            4 s
    PASS  timeout-sim         2 s
    PASS  ir-hotspots         9 s
    FAIL  power-compare    1066 s
    PASS  timing-report     141 s
    PASS  ir-report           6 s
    PASS  fill-coupling     414 s
    PASS  tm2-space           3 s   (TopMetal2 polygons: 365, markers: 0)
    PASS  pad-order           2 s

The power comparison fails as ``signoff/pending`` lists it::

    FAIL full1600: filters 10.75 mW is not below virus's 8.37 mW
    FAIL busy1440: total 221.38 mW is not below virus's 183.71 mW; filters 13.31 mW is not below virus's 8.37 mW

busy1440 stays under 1.25 times the virus power (229.6 mW) and drops 0.321%
(VDD) and 0.332% (VSS) at its own power, 0.402% and 0.415% at 1.25 times
it. Fill coupling::

    PASS func slow setup 1.020 -> 1.016 ns, hold 0.302 -> 0.302 ns
    PASS func fast setup 2.319 -> 2.320 ns, hold 0.088 -> 0.088 ns
    PASS shift slow setup 2.292 -> 2.197 ns, hold 0.302 -> 0.302 ns

The worst setup endpoint with fill is ``u_mbist.stage3_mismatch[4]``, and no
scan input path moves by more than 0.006 ns. The floorplan check gave chains
of 681 to 688 flops, heads 80 to 81 um from the scan input pads, tails 8 to
11 um from the shift multiplexers, 109.4 mm of flop-to-flop wiring and no hop
over 1,039 um. ``make input-bus`` on the same layout (the flow's extraction)
gave the capture tree 1.52 to 1.54 ns from the clk_vin pad's core pin at the
slow corner, every clk_vin register 1.52 to 1.75 ns, and the worst input bit
0.32 ns of setup slack in func and 1.03 ns of hold slack in shift.

The Timing Report, the IR Report with its drop maps and the hot-spot list
were written again from run 31 (``make timing-report ir-report
REPORT_LABEL='run 31' REPORT_COMMIT=0ae2619`` and ``make hotspot-list
HOTSPOT_AFTER='run 31 (0ae2619)'`` in its checkout), and
``31_worst_paths.rst`` is the Timing Report's excerpt of the worst paths.
The layout picture above is ``make layout-picture`` of run 31's DEF.

5. Run 32: the release bars
---------------------------

Run 32 is ``make signoff SIGNOFF_JOBS=11`` (the release bars, ``--release``)
in run 31's checkout after a fast-forward to commit 5fea3a1, which holds run
31's ``runs/signoff.csv``; commits between 0ae2619 and 5fea3a1 change
records and documents only, and no stage was rebuilt. It ran alongside a CI
run, 1 h 40 min in all, the sign-off command 4,101 s::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS admiral: 31 passed; not applicable: frozen, rebuilt, levels

Its own steps again passed 13 of 14, the power comparison failing with the
same figures as run 31, and the Timing Report and the IR Report it wrote
differ from run 31's only in the run and commit they name.

6. Extra DRC rules, stricter antenna deck and the GDS
-----------------------------------------------------

Both ran on the GDS of the working build, the same file as run 31's (MD5
ee457b517460c0a4540b738b38e2f14d):

- ``signoff run signoff/admiral_extra.toml -j 3 --only drc``::

      PASS  drc          3 of 3 items passed, 3543 s
              note: not counted: 1063 markers inside black boxes, where a bond
                    pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4,
                    Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

- The stricter antenna deck of ``signoff help closing``: 31 rule
  categories and no marker, 2,064 s.

KLayout reads four no-fill polygons (datatype 23) of more than 4,095
points: 4,338 on Metal3, 6,236 and 6,644 on Metal4, 7,088 on Metal5. They
are within the GDSII limit of 8,191.

7. Not done, and limits seen
----------------------------

- The clock power of each mesh cell (``make clock-clusters``) was not
  measured on release 1.4 or 1.5.
- The virus with OUT_6BIT set was measured on release 1.3's layout only
  (run 20).
- One mutant survives, as in release 1.4: the class decision's region
  register without its reset.
- The TM2.bR check reads the drawing layer only and was not compared with
  any other DRC tool.

8. CI
-----

``.ci/run`` on a clean clone of commit 5fea3a1 with an empty HOME and an
empty build folder, alongside run 32: ``11 passed, 0 failed`` in 2,764 s.
The floorplan step ran the TM2.bR check's five cases, each with its marker
count.
