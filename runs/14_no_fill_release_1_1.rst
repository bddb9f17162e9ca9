.. ==========================================================================
.. 14_no_fill_release_1_1.rst  --  no-fill shapes, release 1.1
.. ==========================================================================

Run 14: No-Fill Shapes and Release 1.1
======================================

Release 1.1 is commit 6df8634. It changes only the GDS: clock wires and the
scan input wires get no-fill shapes before the metal fill. The routed
database is the same as in runs 12 and 13. The clk_vin tree budget of the
specification was restated from the input window of both modes.

.. image:: ../doc/images/admiral_layout_run13.png
   :width: 320px
   :alt: routed layout of run 14

The layout picture above was drawn from the routed database of the release
checkout (``make layout-picture``), and is the same file as run 13's. It
shows no fill.

1. Fill coupling
----------------

Run 12 extracted the sign-off database again with the fill of the final GDS
as grounded metal. Setup then failed by 0.069 ns in func and bist and hold by
0.057 ns in shift, both at the slow corner. The paths were read in full at
the slow corner. In the shift hold miss (vin_r[7] to
u_core.u_timing_gen.vout_g[6]/SCD) the data path grew by 0.067 ns, but the
clk_core insertion to the register grew from 3.012 ns to 3.345 ns. Every
net of the tree gained capacitance, the clk_core pad output 22%. Over all
clock nets the fill added 10.7%, against 6.6% on the signal nets as a whole.
In the func setup miss (vin_r[6] to u_core.u_timing_gen.line_index[9]/SCD)
the 2.1 ns of wire, inverters and hold delay after the pad grew by 0.25 ns,
with the capture clock not counted (the crossing bound ignores clock
latency).

Both misses are on scan input paths. Such a path must fit between setup in
func (the bus's 6.5 ns input delay and a bound of one core period) and hold
in shift (the register clocked about 3.0 ns after the clk_core port). That
leaves about 1.55 to 2.3 ns of wire and delay after the pad at the slow
corner. The specification now gives this window in section 6.2.

The fix is in the fill, at the cause. ``flow/no_fill.tcl`` lists the wire
segments of every clock net (1,670 nets) and of the nets on the eight scan
input paths (74 nets), found by walking back from each scan data pin through
buffers, inverters and delay cells to an input pad. ``flow/no_fill.py`` draws
them, grown by 2.0 um on their own layer and by 1.0 um on the layers above and
below, as the no-fill datatype of each metal. The kit's metal fill and the
project's own fill both leave that datatype empty. ``make test-no-fill``
shows the scripts failing on an unstitched database, on a wire that the GDS
does not hold and on an unknown layer.

Area kept free of fill, in mm2 (from ``build/final/blocked.log``):

=========  =====  =====  =====  =====  =====  =========
Layer      M1     M2     M3     M4     M5     TopMetal1
=========  =====  =====  =====  =====  =====  =========
No fill    0.100  0.245  0.344  0.464  0.408  0.151
=========  =====  =====  =====  =====  =====  =========

The project's own fill still lifts every 800 um window above the rule's 25%.
The lowest window after it is Metal5 at 26.7% (28.3% before). The kit's
density deck alone (``run_drc.py --density_only``) found no violation on
this GDS.

The fill-coupling step of the release run (section 3), on its own sign-off
folder and GDS, gave:

::

    PASS func slow setup 0.090 -> 0.077 ns, hold 0.295 -> 0.310 ns
    PASS func fast setup 2.125 -> 2.119 ns, hold 0.082 -> 0.085 ns
    PASS shift slow setup 2.178 -> 2.086 ns, hold 0.193 -> 0.173 ns
    PASS shift fast setup 6.887 -> 6.858 ns, hold 0.082 -> 0.085 ns
    PASS bist slow setup 0.090 -> 0.077 ns, hold 0.295 -> 0.310 ns
    PASS bist fast setup 2.125 -> 2.119 ns, hold 0.082 -> 0.085 ns

=========================  ==============  ==============
Figure                     Run 12          Run 14
=========================  ==============  ==============
Fill added to signal nets  39.2 pF (6.6%)  30.3 pF (5.2%)
Fill added to clock nets   10.7%           1.6%
func/bist slow setup       -0.069 ns       +0.077 ns
shift slow hold            -0.057 ns       +0.173 ns
fast hold, every mode      +0.083 ns       +0.085 ns
=========================  ==============  ==============

Grounded fill couples more than the floating fill of the mask, so these
figures err on the safe side.

2. clk_vin tree budget
----------------------

The specification had budgeted the clk_vin tree at 0.8 ns at the slow
corner, the tree that func can carry without hold delay. The tree is 1.14 to
1.18 ns. The window analysis, with the pad delays at both corners, shows
that the window does not bound the tree. Each 0.1 ns of tree adds 0.1 ns to
the setup window and needs 0.1 ns more hold delay. Shift mode, whose capture
clock reaches the clk_vin multiplexer about 0.7 ns later through the clk_core
pad and tree, needs hold delay at any tree length. What the tree costs is 5%
OCV on itself and on that delay, about 0.1 ns per ns of tree out of the 1.7 ns
left. The specification now budgets the tree at 2.0 ns at the slow corner,
with the capture registers within 0.3 ns of each other.

``make input-bus`` on this layout:

==========  ==========  =================  ================  ===============
Mode        Corner      Tree (ns)          Worst setup (ns)  Worst hold (ns)
==========  ==========  =================  ================  ===============
func        slow        1.138 to 1.183     +0.453            +1.516
func        fast        0.491 to 0.509     +2.093            +1.193
shift       slow        1.823 to 1.869     +27.573           +0.831
shift       fast        0.821 to 0.839     +28.892           +0.863
==========  ==========  =================  ================  ===============

In shift the tree column is counted from the clk_vin pad, so it includes the
later arrival of the shift clock. The 26 bits carry 80 delay cells and
inverters, 43.1 ns in all at the slow corner. The clk-vin-insertion row
left the open list.

3. Release 1.1
--------------

Release 1.1 was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=10`` ran there as one command. It rebuilt every
result from committed files, ran ``signoff run --release`` and then the
project's own steps. The whole command took 8,960 s (2 h 29 min): 28 minutes
to the hand-off views, 3,322 s in the sign-off command and 66 minutes in the
own steps, 2,808 s of them in the power comparison and 827 s in the fill
coupling.

The routed DEF is the same file as the one of runs 12 and 13. The final GDS
differs by the no-fill shapes and the fill (MD5
9ad5aa29e94bb92ca4ab05e3d43f7409, the same as a ``make gds`` of the same
commit in another checkout).

::

    PASS  lock design size structure antenna placement equiv grid
          crossings parasitics electrical slack corners bench coverage
          macros exceptions constrained clocks sdc routing power ir rtl
          gatesim mutants goals
    PASS  lvs          25 of 25 items passed, 3137 s
    PASS  drc          3 of 3 items passed, 3313 s
            note: the kit's extra rules were not run: this is a release of
                  over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS admiral: 30 passed; not applicable: frozen, rebuilt, levels,
                 faults

The record check compared the main figures with ``runs/signoff.csv`` of
run 12 and found each within its bar. Timing, power and IR drop are those of
run 13, since the database did not change.

Worst slack of each mode and corner, in ns:

=======  ===============  ===============  ===============  ===============
Mode     Setup, slow      Hold, slow       Setup, fast      Hold, fast
=======  ===============  ===============  ===============  ===============
func     +0.090           +0.295           +2.125           +0.082
shift    +2.178           +0.193           +6.887           +0.082
bist     +0.090           +0.295           +2.125           +0.082
=======  ===============  ===============  ===============  ===============

The project's own steps:

::

    PASS  signoff  check-floorplan  scan-sim  reset-sim  bist-sim
          timeout-sim  ir-hotspots  timing-report  ir-report  fill-coupling
          pad-order
    FAIL  power-compare   full1600: filters 10.90 mW is not below virus's 8.48 mW
                          busy1440: total 219.73 mW is not below virus's 183.10 mW;
                          filters 13.54 mW is not below virus's 8.48 mW
    11 passed, 1 failed

``make signoff`` therefore exited with a failure, as it must while an own
step fails. The power comparison is the one open item.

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
ir-report layout-picture REPORT_LABEL='run 14, release 1.1'``), and the five
worst paths of each mode and corner are in ``runs/14_worst_paths.rst``
(generated by ``make timing-report``).

4. Extra rules and antenna
--------------------------

Both ran once on the release GDS (the same file as the one of this
checkout's ``make gds``, MD5 9ad5aa29e94bb92ca4ab05e3d43f7409):

- The PDK's extra DRC rules, ``signoff run signoff/admiral_extra.toml -j 3
  --only drc`` (5,492 s): ``PASS  drc  3 of 3 items passed``. The 1,063
  markers where a bond pad meets its I/O cell lie inside black boxes and are
  not counted, as in the main run.
- The stricter antenna deck, as ``signoff help closing`` gives it for
  ihp-sg13g2 (``klayout -b -r strict.drc``, 3,506 s): 31 rule categories and
  no marker.

5. After the release, not checked or left open
----------------------------------------------

- power-compare stays open with the figures of section 3.
- The testbench's COEF_ADDR mirror counted on 6 bits where the RTL and the
  Interface Specification count on 7. It was fixed after the release
  (commit 291b8cf), and dr04 now writes across word 63 and expects 0x41. The
  release ran the earlier testbench. ``.ci/run`` on a clean clone of 291b8cf
  with an empty HOME passed 11 of 11 steps in 1,794 s, the sign-off
  command's bench, mutant and coverage checks included. It passed 11 of 11
  again on c387693, the commit of this record, in 2,054 s.
- The GDS merge's check had not been seen failing. ``make test-merge-gds``
  now shows it stopping on a placed cell without layout (commit 4fc9431).
- Still not mended, as listed in run 11: the flow's SRAM clock pin query
  (bracketed names), the "all registers" line of the flow's scene reports,
  and the flow's own func report of the scan input paths.
- The make-input-bus figures of section 2 were taken on the same layout in
  another checkout (build of commit 934a327), not inside the release run.
