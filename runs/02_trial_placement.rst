.. ==========================================================================
.. 02_trial_placement.rst  --  placed timing of the trial netlist
.. ==========================================================================

Run 02: Trial Placement
=======================

The netlist with H_TAPS = 3 was taken through the floorplan, the scan swap,
global placement, the scan stitch and detailed placement (``make synth
floorplan place``, 4 threads, about one minute in all). Timing was read at the
slow corner in func mode with ideal clocks, 5% derates and 0.3 ns setup
uncertainty.

The floorplan figures of this run are given below.

=======================  ====================
Figure                   Value
=======================  ====================
Die                      3,051 x 3,051 um
Core                     2,340 x 2,340 um
Cell area (scan sized)   0.717 mm2
Macro area               2.214 mm2
Utilization              52% planned, 53.5% after repair
Scan chains              8 of 651 or 652 flops
=======================  ====================

Findings. The worst clk_core path ran into the classifier's match registers
(``stage1_match``, slack -1.94 ns). The scoring events selected the centre and
right pixels, 4 lines of 24 bits, ahead of eleven 24-bit compares in one cycle.
The BIST fail map missed by 0.25 ns behind its compare.

Fix. The scoring events became registers set a cycle ahead, every candidate
match is computed in parallel from registers and the events select only the
eleven result bits. The BIST compare is registered before the fail map. Tags,
SRAM writes and BIST results are unchanged (the input path's unit bench and a
cycle trace of the chip bench matched before and after).

The figures before and after the fix are given below (func, slow corner,
placed, ideal clocks).

============================  ===========  ==========
Path                          Before (ns)  After (ns)
============================  ===========  ==========
classifier ``stage1_match``   -1.940       +4.191
BIST ``fail_map``             -0.254       +6.218
worst clk_core path           -1.940       +0.401
worst path of the chip        -1.940       -0.716
============================  ===========  ==========

The remaining miss of -0.716 ns is on the output bus against clk_vout. With
ideal clocks the forwarded clock leaves without the pad and tree delay that the
data sees, so it is not a real path; after the clock tree and routing the same
outputs met setup with margin (run 03).

Hold at the SRAM inputs. A hold report on the placed database (func, slow
corner, ideal clocks, before any hold repair) timed 1,204 functional SRAM
input pins. Of these 191 had negative hold slack, the worst -0.412 ns on an
address pin and -0.585 ns on a data pin. The design review's DR-10 predicted
about -0.55 ns and -0.7 ns for a register at the pins. These are repaired
after the clock tree at both corners (run 03).
