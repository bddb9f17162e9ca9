.. ==========================================================================
.. 13_release_1_0.rst  --  release 1.0, full rebuild and release sign-off
.. ==========================================================================

Run 13: Release 1.0
===================

Release 1.0 is commit 5b073db. It was cloned into a new folder with an empty
build folder, and ``make signoff SIGNOFF_JOBS=10`` ran there as one command.
It rebuilt synthesis, floorplan, placement, clock tree, routing, the GDS with
seal ring and fill, and the hand-off views from committed files, then ran
``signoff run --release`` and the project's own steps. The whole command took
7,954 s (2 h 13 min): 29 minutes to the hand-off views, 3,030 s in the
sign-off command and 53 minutes in the own steps, 39 of them in the power
comparison.

The rebuilt layout equals run 12's. The routed DEF is the same file as the
one of run 12, and so is the final GDS (MD5 8d26524f0c39c635127558cfa397a0f7).
The hand-off check of the rebuild passed 36 of 36 items, and the manifest
names commit 5b073db.

1. Sign-off
-----------

::

    PASS  lock design size structure placement equiv bench antenna grid
          parasitics electrical crossings slack corners coverage routing
          macros exceptions constrained clocks sdc power rtl ir mutants
          gatesim lvs drc goals
    PASS  drc          3 of 3 items passed, 3020 s
            note: the kit's extra rules were not run: this is a release of
                  over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=34866 die_area_um2=9.2781e+06 cell_area_um2=7.099e+05
             wire_length_um=3.6015e+06 power_mw=183.1 setup_slack_ns=0.090036
             hold_slack_ns=0.082356
    SIGNOFF PASS admiral: 30 passed; not applicable: frozen, rebuilt, levels,
                 faults

The record check compared the main figures with ``runs/signoff.csv`` of
run 12 and found all of them within its bar. The PDK's extra DRC rules ran
once on the same GDS in run 12 and found nothing.

Worst slack of each mode and corner, in ns:

=======  ===============  ===============  ===============  ===============
Mode     Setup, slow      Hold, slow       Setup, fast      Hold, fast
=======  ===============  ===============  ===============  ===============
func     +0.090           +0.295           +2.125           +0.082
shift    +2.178           +0.193           +6.887           +0.082
bist     +0.090           +0.295           +2.125           +0.082
=======  ===============  ===============  ===============  ===============

Static IR drop of the virus: VDD 3.35 mV (0.279%), VSS 3.46 mV (0.288%),
against 1.6%.

2. The project's own steps
--------------------------

::

    PASS  signoff  check-floorplan  scan-sim  reset-sim  bist-sim
          timeout-sim  ir-hotspots  timing-report  ir-report  pad-order
    FAIL  power-compare   full1600: filters 10.90 mW is not below virus's 8.48 mW
                          busy1440: total 219.73 mW is not below virus's 183.10 mW;
                          filters 13.54 mW is not below virus's 8.48 mW
    FAIL  fill-coupling   func slow setup 0.090 -> -8.751 ns, hold 0.295 -> -2.087 ns
    10 passed, 2 failed

``make signoff`` therefore exited with a failure, as it must while an own
step fails. Both failures are open items. The fill-coupling step of the
release still bounded the fill from its keep-out alone. The step that
extracts the filled layout (commit c979ff9) came after the release and was
run on this run's sign-off folder and GDS (``make fill-coupling`` with
FILL_RUN and FILL_GDS set to them, at commit 360485b, 12 minutes). It gave
the figures of run 12, since the layout is the same:

::

    FAIL func slow setup 0.090 -> -0.069 ns, hold 0.295 -> 0.279 ns
    PASS func fast setup 2.125 -> 2.092 ns, hold 0.082 -> 0.083 ns
    FAIL shift slow setup 2.178 -> 2.058 ns, hold 0.193 -> -0.057 ns
    PASS shift fast setup 6.887 -> 6.850 ns, hold 0.082 -> 0.083 ns
    FAIL bist slow setup 0.090 -> -0.069 ns, hold 0.295 -> 0.279 ns
    PASS bist fast setup 2.125 -> 2.092 ns, hold 0.082 -> 0.083 ns

Power and IR drop of the three workloads (power comparison of this run,
typical corner):

============  ==========  ============  ==========  ==========
Workload      Total (mW)  Filters (mW)  VDD drop    VSS drop
============  ==========  ============  ==========  ==========
virus         183.10      8.48          0.279%      0.288%
full1600      137.76      10.90         0.189%      0.224%
busy1440      219.73      13.54         0.324%      0.340%
============  ==========  ============  ==========  ==========

busy1440 draws less than 1.25 times the virus power (228.9 mW), and every
workload stays within the 1.6% limit at its own power.

The Timing Report, the IR Report and the layout picture were written again
from this run's folder in the release checkout (``make timing-report
ir-report layout-picture REPORT_LABEL='run 13, release 1.0'``), and the five
worst paths of each mode and corner are in ``runs/13_worst_paths.rst``
(generated by ``make timing-report``).

3. Open items at release 1.0
----------------------------

- power-compare: the virus is not the busiest load (figures above).
- clk-vin-insertion: the clk_vin tree is 1.14 to 1.19 ns at the slow corner
  against 0.8 ns (run 11; the input bus did not change since).
- fill-coupling: with the fill extracted as grounded metal, setup misses by
  0.069 ns in func and bist and hold by 0.057 ns in shift at the slow corner,
  at scan data inputs fed from the pixel pins (run 12).

Not checked in this run: the PDK's extra DRC rules and the stricter antenna
deck, which ran on the same GDS in run 12; CI, which ran on later commits:
``.ci/run`` on clean clones with an empty HOME passed 11 of 11 steps on
4122677 (28 minutes) and on 950ec11 (22 minutes).
