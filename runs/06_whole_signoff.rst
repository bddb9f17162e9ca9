.. ==========================================================================
.. 06_whole_signoff.rst  --  first whole sign-off run, RTL freeze
.. ==========================================================================

Run 06: First Whole Sign-off Run
================================

The layout was built from a clean stage chain on the RTL of commit e7c8e70
with the flow of commit 82ae605, and the sign-off command ran every check on it
in one run (``signoff run signoff/admiral.toml -j 4 --record``, 69 minutes on a
checkout of 82ae605). The RTL is frozen at e7c8e70.

The verdict lines of the report are given below.

::

    PASS  lock design size structure equiv antenna crossings parasitics
          electrical slack corners grid lvs bench placement macros power
          constrained exceptions clocks sdc routing coverage ir rtl gatesim
          mutants goals
    OPEN  drc          3 of 8 items passed, 3711 s
      fail rule/M1Fil.h: 1 ... at (2400.00, 800.00)
      fail rule/M2Fil.h: 4 ... at (2000.00, 1200.00), (2400.00, 1200.00), ...
      fail rule/M3Fil.h: 3 ...   fail rule/M4Fil.h: 2 ...   fail rule/M5Fil.h: 5 ...
    PASS  ir           drop/VDD 0.60083 % (at most 1.6), 7.21 mV
                       drop/VSS 0.51467 % (at most 1.6), 6.18 mV
    PASS  mutants      26 of 30 and 17 of 20 caught
    PASS  coverage     lines 95.368 %, branches 93.642 % (at least 90)
    figures: synth_cells=34866 die_area_um2=9.2781e+06 core_area_um2=5.4474e+06
             cell_area_um2=7.0703e+05 wire_length_um=3.4945e+06 power_mw=183.11
             setup_slack_ns=0.48031 hold_slack_ns=0.0827
    SIGNOFF FAIL admiral (not signed off): 28 passed; failed: record; open: drc

The record check failed only because the open-items list still held its row
while the run wrote ``runs/signoff.csv``. The row is gone, so the same run
reads SIGNOFF OPEN with DRC density as the one open check.

What changed since run 05, and why:

- The BIST compare reduces each read word to all ones and all zeros before the
  expected value selects between them. The expected-data register then drives
  ten selects instead of 384 comparators, and the path that missed by 0.148 ns
  now meets setup.
- The tree-stage repair had removed six of the eight buffers that name the
  scan outputs, and the equivalence check found six vout_r outputs differing.
  Every repair now keeps them.
- The clk_vout leaf had a clock slew of 201 ps at the typical corner against
  150, because the tree sized its driver for one register while the leaf's wire
  runs to the forwarded clock's buffer beside the pad. That driver is now a
  strong buffer that no repair shrinks.
- The output timing generator skips a lock frame that would run late, and loads
  the panel timing during reset (review finding DR-19 and bench run dr02).

Before and after, at the slow corner unless stated:

==============================  ===============  ==============
Figure                          Run 05           Run 06
==============================  ===============  ==============
Setup slack, worst mode         -0.148 ns        +0.480 ns
Hold slack, worst corner        +0.054 ns        +0.083 ns
Bench runs passing              8 of 11          11 of 11
Mutants caught                  not run          26/30, 17/20
Coverage, lines / branches      not run          95.4 / 93.6%
Power, virus, typical corner    not run          183.1 mW
IR drop VDD / VSS               not run          0.601 / 0.515%
Synthesized cells               35,374           34,866
Die                             3,049 um         3,046 um
==============================  ===============  ==============

The seven mutants that survived this run got bench checks afterwards (commit
588b8eb). Each new check fails on a mutated copy of its RTL file built outside
the sign-off command, and two survivors change nothing at the ports (a register
whose reset value never reaches an output, and the RTL's scan tie-off, which
stitching replaces). A partial sign-off run of lock, design, bench, coverage
and mutants on commit 830b48b then gave:

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 96.117 %, branches 94.99 % (at least 90)
    PASS  mutants      all 90 % (27 of 30), control 100 % (20 of 20)
      note: survivor 11 (all): rtl/line_writer.sv:342: hold_index[0] stuck at 1
      note: survivor 19 (all): class_decision region is never reset
      note: survivor 27 (all): scan_tie low stuck at 1

Survivor 11 still survives in the command's own draw, although the new split
picture with one- and two-pixel line gaps catches the copy built by hand. It
is listed as open.

The project's own checks on this layout were run one by one: the floorplan and
scan target check on the routed DEF (utilization 0.536, chains of 638 and 639
flops), the scan shift simulation of the final netlist (8 chains, 3,195 shift
cycles at 25 MHz), the reset simulation with clk_vin at 20 and 100 MHz (no
control output unknown), the memory BIST on the final netlist (done after
20,492 cycles, fail stayed 0), and the 50 ms time-out simulation.

Shift mode. The capture paths from the input FIFO entries, written on clk_vin
and read on clk_core, are timed in shift mode: setup +35.1 ns and hold
+0.42 ns at the slow corner with placement parasitics, from the flow's own
report of the repaired layout.

Hold at the SRAM inputs. Sign-off's slack check covers every SRAM input pin at
both corners in every mode, and all 63 slack items pass (hold +0.083 ns worst
over the whole design).

IR drop. The region list of this run is ``08_ir_hotspots.rst``. The worst drop
is 0.60% of the supply against the 1.6% limit. Of the 7.21 mV on VDD, 4.57 mV
is already present at the core edge (3.40 of 6.18 mV on VSS), because the
north and south supply pads of each rail have no join to the core ring and
feed it through the pad cells' rails. The mesh adds the rest over the line
SRAMs. An earlier form of the list, with 135 spots on VDD and 131 on VSS led by
clock buffers, did not separate the two.

Not closed here: the 15 metal density windows, which the kit's metal fill does
not reach; the kit's extra DRC rules and the stricter antenna deck, which were
not run.
