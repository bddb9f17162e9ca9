.. ==========================================================================
.. 23_after_release_1_3.rst  --  extra DRC rules, shift-mode check, runs 23 to 25
.. ==========================================================================

Runs 23 to 25: Extra DRC Rules, the Scan-Tie Mutant and SRAMs in Shift
======================================================================

This record follows release 1.3 (commit fc8c475, run record 19). It holds
the PDK's extra DRC rules on the release GDS (run 23), a bench check in shift
mode that catches a mutant which had survived since run 06 (run 24), what
a netlist simulation with scan_en high showed about the SRAMs in shift
mode, and ``make signoff`` from a clean checkout with that bench (run 25).
The layout is release 1.3's throughout: no RTL, constraint or layout
file changed.

1. Run 23: the PDK's extra DRC rules
------------------------------------

``signoff run signoff/admiral_extra.toml -j 3 --only drc``, with a folder of
its own, on the GDS of run 22 (MD5 866309256f778ff32954361b9e7fe475, the
same file as run 21's and run 25's)::

    PASS  drc          3 of 3 items passed, 4876 s
            note: not counted: 1063 markers inside black boxes, where a bond
                  pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4,
                  Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 1,063 markers are the ones of release 1.2 (run record 16, section 7).
So release 1.3's GDS passes the main deck with density (run 22), the extra
rules and the stricter antenna deck (run record 19, section 9).

2. The scan-tie mutant
----------------------

From run 06 to run 22 the sign-off command's draw of 30 mutants left two
survivors, and the records said that neither changes the ports. That was
wrong for one of them: ``u_scan_tie[1].low`` stuck at 1 drives vout_r[1]
high in shift mode, since the RTL's pad multiplexer puts the scan outputs on
vout_r there, and in the RTL they are the placeholders' low ties. No bench
run looked at vout_r in shift mode.

In the layout the chain of vout_r[k] ends at the output register of
vout_r[k] (specification, section 11.1). With scan_en low that register
loads as in func mode, and outside the active area it holds 0 (section 9).
The shift-mode part of ``test=dr06``, which runs the chip in shift mode with
scan_en low and clk_vin stopped, now samples vout_r at every core cycle with
vout_de low, from the release of rst_n to the end of its two-line input
frame, and fails on any bit that is not 0. The RTL and both netlists read 0 there: on
the RTL the ties, on the final netlist the output registers.

The check was seen failing on a bad input: with ``rtl/scan_tie.sv`` copied
and its buffer input tied to 1 (all eight ties), ``test=dr06`` ended::

    ERROR 1044465 ns [dr06]: shift mode: vout_r is 0xff outside the active area
    NOTE  1348665 ns [dr06]: shift mode: vout_r read 0 in 0 of 7606 cycles outside the active area
    BENCH FAIL 1 errors

and on the RTL as committed::

    NOTE  1348665 ns [dr06]: shift mode: vout_r read 0 in 7606 of 7606 cycles outside the active area
    BENCH PASS

3. SRAMs in shift mode
----------------------

The first form of the check shifted zeros into every chain with scan_en
high for 1,024 cycles, longer than any chain, and then expected vout_r at
0. It passed on the RTL and, from two random starts, on the final netlist of
run 22 (``build/sim_final/admiral.v``), where the simulator printed::

    NOTE  1394415 ns [dr06]: shift mode: vout_r read 0 in 64 of 64 cycles after 1024 shift cycles of zeros

But on the final netlist the bench's SRAM models also reported their
two-cycle rule around BIST_EN about 3,800 times in each run, for instance::

    ERROR: tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v:144: admiral_tb.dut.u_core.u_line_memory.g_sram[1].u_sram.u_macro: port A accessed within two cycles before A_BIST_EN changed to 1

In shift mode with scan_en high the chains shift through the registers
that drive the SRAMs' memory enables and BIST_EN, so the SRAMs are accessed
during shift, and BIST_EN changes beside accesses. These reports are
``$error`` calls, which fail a bench run in the sign-off command's gate
simulation, so that form was not committed, and the check above keeps
scan_en low. The finding is review row DR-28 (open), and section 11.3 of
the specification now states it: the rule does not hold in shift mode with
scan_en high, the SRAM contents are undefined after a scan test, and a scan
test takes the SRAM outputs as unknown. Gating the enables in shift mode
would stop the accesses; no RTL change was made.

4. Run 24: bench, coverage, mutants and gate simulation
-------------------------------------------------------

``signoff run signoff/admiral.toml -j 8 --only
bench,coverage,mutants,gatesim``, with a folder of its own, on the files of
commit 9279f36 and the final netlist of release 1.3::

    PASS  coverage     3 of 3 items passed, 314 s
    PASS  bench        17 of 17 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 924 s
            note: survivor 19 (all): rtl/class_decision.sv:110:
                  u_core.u_class_decision.region is never reset
    PASS  gatesim      24 of 24 items passed, 1019 s
    SIGNOFF PARTIAL admiral (not signed off): 4 passed

Mutants: 29 of 30 caught (96.7%), 20 of 20 in control logic (2 others
proved equivalent); mutant 27, the scan tie, caught by ``test=dr06``.
Coverage: 97.051% of lines (1,448 of 1,492) and 95.833% of branches (506 of
528), as in run 21. Every ``test=dr06`` run of the gate simulation, on the
synthesized and the final netlist from three random starts and from all
ones, printed ``vout_r read 0 in 7605 of 7605 cycles outside the active
area``.

5. The surviving mutant
-----------------------

Mutant 19 takes the reset off ``region`` in ``class_decision``. By a
reading of the RTL: at a line's first window (``win_first``) the class
takes the vote count with nothing added whatever ``left`` and ``region``
hold, and ``region`` is loaded with 0 there, since no region ends at a
first window. So the register's value before the first window of a line
reaches nothing. The mutant then changes no output if the first window
after a reset is always a line's first. The line reader drops
``win_first`` only together with ``win_valid`` (a black pixel) and keeps the
rest of such a line black, which points that way, but this was not proved,
and the sign-off command's own proof did not decide within its time. No
bench run can catch the mutant if the reading holds; it stays listed.

6. CI
-----

``.ci/run`` on a clean clone of commit 7a3c142 with an empty HOME and an
empty build folder: ``11 passed, 0 failed`` in 1,721 s.

7. Run 25: make signoff with the new check
------------------------------------------

Run 25 is ``make signoff SIGNOFF_JOBS=11`` from a clean clone of commit
799145e, which holds the bench check of section 2, with an empty build
folder and an empty HOME. It took 1 h 57 min. The rebuild made release 1.2's
base DEF (MD5 efc5f605bcf67dc1266e9719994cd339) and the same final DEF (MD5
079fb6487faf8a40eee24128e7f3a81f) and GDS (MD5
866309256f778ff32954361b9e7fe475) as runs 21 and 22.

.. image:: ../doc/images/admiral_layout.png
   :width: 320px
   :alt: routed layout of release 1.3, run 25

The picture above was drawn from run 25's routed DEF (``make
layout-picture`` in its checkout), so it is the layout of release 1.3, with
the ECO's cells; the README shows the same file. It shows no fill. The
sign-off
command's release run took 3,762 s::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): rtl/class_decision.sv:110:
                  u_core.u_class_decision.region is never reset
    PASS  lvs          25 of 25 items passed, 2430 s
    PASS  drc          3 of 3 items passed, 2984 s
    PASS  faults       10 of 10 items passed, 769 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=34815 cell_area_um2=7.1494e+05
             wire_length_um=3.3297e+06 power_mw=183.54 setup_slack_ns=0.56817
             hold_slack_ns=0.086054 timed_endpoints=45289 exceptions=21
    SIGNOFF PASS admiral: 33 passed; not applicable: levels

Mutants 29 of 30 and 20 of 20; coverage 97.051% of lines and 95.833% of
branches. The project's own steps passed 14 of 15, the power comparison
failing as ``signoff/pending`` lists it, with the same figures (busy1440
219.39 mW against the virus's 183.54 mW). Fill coupling gave the figures of
run 22 (slow setup 0.568 -> 0.243 ns, fast hold 0.086 -> 0.091 ns), and
the timing and IR reports equal the committed ones of run 21 apart from the
line that names the run.
