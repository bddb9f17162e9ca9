.. ==========================================================================
.. 19_release_1_3.rst  --  6-bit output ECO, runs 19 to 22, release 1.3
.. ==========================================================================

Runs 19 to 22: 6-bit Output ECO and Release 1.3
===============================================

Release 1.3 adds the 6-bit panel output of the change request in the
Admiral-SCL Specification, section 9.1: CTRL.OUT_6BIT selects an ordered
dither of each colour to 6 bits ahead of the output registers, driven on
vout_*[7:2] with [1:0] at 0. The RTL change is the only one since release
1.2 (commit e9d6737, tag v1.2): a register bit and its read-back in
``reg_file``, and in ``timing_gen`` a 12-stage delay of the output frame
start to the output stage, the copy of the bit, a 2-bit frame count, the
column and line parities and the dither itself. With the copy at 0 the output
path is that of release 1.2.

The change is made as a functional ECO on the routed layout of release 1.2.
``make signoff`` rebuilds that layout from the RTL with the change taken out
again and then applies the ECO, all from committed files.

.. image:: ../doc/images/eco_cells.png
   :width: 480px
   :alt: ECO cells on the east half of the core

The picture above (``make eco``, ``build/final/eco_cells.png``, from the
layout of run 21) shows the east half of the core with the 253 new gates in
green and the 18 new registers in yellow. The vout pads lie on the east
side, with the vout_g and vout_b output registers beside them, and the vout_r
registers lie along the south edge. The cluster in the middle, beside the
BG registers and the filter's output registers, holds 87 of the 116 new
gates of ``reg_file`` (the read multiplexer of bit 5) and 43 of the 126 of
``timing_gen``.

1. The release 1.2 base
-----------------------

``eco/release_1_3_rtl.patch`` holds the RTL change (``git diff e9d6737 --
rtl``). The build copies ``rtl/`` to ``build/base/rtl``, applies the patch in
reverse and checks every file against ``eco/release_1_2_rtl.sha256``, the
hashes of release 1.2's RTL. Synthesis, floorplan, placement, clock tree,
routing and post-route repair then run unchanged on it. ``make check-base``
compares the routed DEF with release 1.2's: in every build so far it was the
same file (MD5 efc5f605bcf67dc1266e9719994cd339), and the sign-off frozen
check takes it as its start.

2. The ECO stage
----------------

The changed RTL is synthesized as a whole (``build/synth``), which is also
the netlist that the sign-off command compares with the layout.
``scripts/eco_patch.py`` then takes from that netlist the fan-in cones of
every register that is new (18) or whose next state changed (vout_r, vout_g,
vout_b and rsp_data[5], 25 in all), back to register outputs. Register names
match between the two netlists, gate and net names do not, so the cones'
inputs are found in the base layout by the register pins that drive them.

``flow/eco_patch.tcl`` applies the patch to the routed base:

* The changed registers' data pins move to the new cones. Gates that are then
  left without a load are removed, back to the registers: 85 gates, 54 of
  them in ``timing_gen``'s output multiplexer, 21 in ``reg_file``'s read
  multiplexer for bit 5 and 10 repair buffers.
* The 253 new gates and 18 registers (scan flops at once) are placed at the
  mean of the pins they connect, in 40 rounds, where the data pin of a
  changed or new register counts eight times, so that the last gate of each
  output bit sits beside its output register. The base cells are locked
  while the new ones are legalized. Eight new cells moved over 12 rows to a
  free site, the furthest 95 um.
* Each new register joins the nearest leaf of its reference register's clock
  tree that has fewer than 8 sinks (14.5 to 36.2 um from the leaf buffer),
  and takes the reference's reset and scan enable nets.
* Each new register goes into a scan chain between two flops of the same
  clock source where it adds the least wire, without lengthening the longest
  chain of the base. The chains grow from 635 to 642 flops to 635 to 642, the
  heads and tails are unchanged, and 3.5 mm of scan wire is added.
* The changed nets lose their wires and are routed again incrementally (375
  nets), with no violation left by the router and no antenna violation.

The post-route repair of the base (``flow/eco.tcl``) then runs on the
patched layout. It added, resized or moved 37 cells (hold buffers on the new
scan hops among them) and routed 70 nets again. The flow's slack after it is
that of release 1.2 in every scene (func setup +0.506 ns slow, hold
+0.104 ns fast in the flow's own extraction).

The sign-off frozen check compares the final layout with the base. Its
figures and the patch's own report:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Against release 1.2
     - Count
   * - Cells added (patch 271, repair 32)
     - 303
   * - Cells removed
     - 85
   * - Cells resized
     - 2
   * - Base cells moved
     - 0
   * - Nets routed again
     - 678
   * - Cell area of the patch
     - +3,351 um2, -733 um2, net +2,618 um2 (0.37%)

The frozen table (``signoff/admiral_eco.toml``) lists the 85 removed gates
and the 18 added registers. It is written by ``make frozen-except`` from the
ECO's reports, and the sign-off rebuilt check compares the committed copy
with each build's.

3. Equivalence
--------------

Each proof ran on the final layout of each build. The wrong patches are the
real patch with one or two lines changed, applied to the base by the same
stage, and each proof must give a difference on its wrong patch.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Proof
     - Real patch
     - Wrong patch
   * - Final netlist against the RTL (``make equiv-final``)
     - EQUIVALENT, checked certificate, 18 s
     - out_6bit_reg loads SPI data bit 4: NOT-EQUIVALENT, spi_miso differs
   * - With out_6bit_reg and dither_on tied low and every other register
       paired, final against release 1.2 (``make equiv-hold``)
     - EQUIVALENT, 1.3 s
     - vout_r[3] and vout_r[4] swap their next states: NOT-EQUIVALENT,
       vout_r[3] differs
   * - As above with the 16 dither counters free
     - EQUIVALENT, 1.4 s
     - The first wrong patch: EQUIVALENT, since it acts only with the bit
       set, as it must

A fault inside the dither arithmetic (two inputs of a cone gate swapped, or
two vout_g bits' cones swapped) gave no answer against the RTL within 636 s
(exit 2, a failing target), because no trace from reset reaches an active
output line in 6-bit mode. The first wrong patch therefore lies where an SPI
write and read-back show it. With the 16 counters free, the vout_r swap also
gave no answer, so ``make equiv-hold`` runs the paired proof first.

4. Bench, faults and coverage
-----------------------------

The model (``output_6bit``) holds the dither of section 9.1, with hand-worked
unit tests of the matrix, indexing, frame sequence, rounding at 128 to 131
and saturation. The bench run ``test=dither`` compares the chip with it:

* CTRL bit 5 reads back, and bits 15 to 6 are not stored.
* After a data-path reset with the bit set, the free-run background is
  6-bit at F = 1.
* A 640 x 360 picture with an 8-bit ramp, bands at 253 to 255 and text is
  scaled to 1600 x 900; lines 0 to 7 of four locked frames at F = 2, 3, 0
  and 1 are compared in full with the model.
* The bit is cleared within frame 6, which stays 6-bit, and frame 7 is
  8-bit; set within frame 7, which stays 8-bit, and frame 8 is 6-bit.
* SCALER_EN cleared within a line: the free-run frame starts right after it,
  and its background is 6-bit at F = 2.

The run takes about 3 s, and the bench's twelve runs 30 to 34 s against the
40 s that the specification allows. The eleven runs of release 1.2 pass
unchanged with the bit clear. Each frame of the four-frame sequence is a
real output frame start, but a short one of 11 lines, since each input frame
start ends the output frame in progress: a whole 900-line frame would take
15 s.

Ten deliberate faults in the new logic (``tests/faults``) are sign-off faults
that must fail the run ``test=dither``. Each also ran alone through the
bench check in a copy of the repository, and each failed that run and no
other:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failure
   * - CTRL bit 5 read-back lost
     - CTRL reads 0x0000, expected 0x0020
   * - Copy taken every cycle
     - frame 6 line 1: bits 1 and 0 not 0 after the mid-frame write
   * - Frame count stuck
     - frame 1 background
   * - Frame start delay one short
     - frames 2 and 10: rows of the pattern swapped
   * - Bits 1 and 0 kept
     - frame 1: bits 1 and 0 not 0
   * - Matrix entries swapped
     - frame 1 background
   * - Saturation dropped
     - frame 1 background (R = 253)
   * - Column parity not cleared
     - frame 1 background (free-run lines of 1,701 cycles)
   * - Line parity not cleared
     - frame 3, after a frame of 11 lines
   * - Line parity not toggled
     - frame 1 line 1

The sign-off command's own mutant draw (CI of commit c4e5f48) took one
mutant in the new logic, frame_delay[2] stuck at 0, and the run
``test=dither`` caught it. 28 of 30 and 20 of 20 were caught, with the two
survivors of release 1.2. Coverage was 97.1% of lines and 95.8% of branches,
and no line or branch of the new logic is uncovered.

5. Run 19: sign-off cut off
---------------------------

Run 19 was ``make signoff SIGNOFF_ARGS=--record`` on commit c4e5f48. Its
power and IR checks stopped with ``the parasitics do not fit the layout
(instance u_core.u_timing_gen.frame_delay\[10\]$_DFF_PP0_:CLK not found)``.
The ECO had created the new registers and nets with plain brackets, where
every base name carries the DEF escape, so the DEF and the extraction named
them differently. The run was stopped after its LVS check passed. The stage
now escapes new names as the base does (commit a7cc913), and the power check
passed on the rebuilt layout.

6. Run 20: power of the 6-bit output
------------------------------------

The power and IR checks ran on the rebuilt layout (commit a7cc913), once with
the virus as signed off and once with +out_6bit, which sets OUT_6BIT after a
data-path reset and checks the output as 6-bit:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Virus
     - Total, mW
     - Pads, mW
     - Without pads, mW
     - IR VDD / VSS
   * - OUT_6BIT clear
     - 183.54
     - 71.05
     - 112.49
     - 0.273% / 0.275%
   * - OUT_6BIT set
     - 169.00
     - 56.53
     - 112.46
     - 0.273% / 0.275%
   * - Release 1.2, run 16
     - 183.38
     - 71.1
     - 112.3
     - 0.272% / 0.275%

With the bit set the dither switches with every pixel, but the output
registers' two low bits and their pads stand still, and the load is lower
in the core too. The virus therefore keeps the bit clear, and the
specification (section 10) says so. It draws 0.16 mW more than in release
1.2.

7. Run 21: whole sign-off with --record
---------------------------------------

Run 21 is ``signoff run signoff/admiral.toml -j 12 --record`` in a checkout
of commit 779edb7, after ``make gds handoff`` there. It took 3,579 s and
wrote ``runs/signoff.csv`` (commit fc8c475)::

    PASS  lock rebuilt design size structure antenna placement frozen
          crossings equiv bench grid parasitics electrical slack corners
          coverage constrained clocks exceptions sdc macros power routing
          gatesim ir rtl mutants lvs goals
    PASS  drc          3 of 3 items passed, 2890 s
    PASS  faults       10 of 10 items passed, 681 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=34815 die_area_um2=9.272e+06 core_area_um2=5.4452e+06
             cell_area_um2=7.1494e+05 wire_length_um=3.3297e+06 power_mw=183.54
             setup_slack_ns=0.56817 hold_slack_ns=0.086054 timed_endpoints=45289
    SIGNOFF PASS admiral: 32 passed; not applicable: levels, record

Against release 1.2 (run 17):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, run 17
     - Release 1.3, run 21
   * - Cells synthesized from the RTL
     - 34,839
     - 34,815
   * - Cell area
     - 712,050 um2
     - 714,940 um2
   * - Wire length
     - 3.300 m
     - 3.330 m
   * - Setup slack, func and bist, slow
     - +0.568 ns
     - +0.568 ns
   * - Setup slack, shift, slow
     - +1.526 ns
     - +1.520 ns
   * - Hold slack, fast
     - +0.086 ns
     - +0.086 ns
   * - Virus power
     - 183.38 mW
     - 183.54 mW
   * - IR drop, VDD and VSS
     - 0.272%, 0.275%
     - 0.273%, 0.275%
   * - Timed endpoints
     - 45,109
     - 45,289

The synthesis of the changed RTL counts 24 cells fewer than release 1.2's,
since synthesis restructures the whole netlist. The layout does not use that
netlist's structure: it keeps release 1.2's cells and adds the patch. The
worst setup and hold paths are those of release 1.2, the hold path
(coef_memory queue_data[10] to the horizontal SRAM's A_DIN[10]) at
+0.0861 ns against +0.0856 ns. The 30 mm of added wire was not
broken down by net. The
sign-off equiv check proved every register and output of the final netlist
equal to the synthesis of the changed RTL, and the rtl check gave the note
of release 1.2 again: 334 of 18,497 compare points rest on 20,000 random
cycles (horizontal filter registers, unchanged by this release).

The project's own steps ran on the same build in that checkout
(``scripts/signoff.sh``'s steps called one by one):

::

    PASS  check-base  0 s
    PASS  equiv-final  27 s
    PASS  equiv-hold  7 s
    PASS  test-equiv-eco  169 s
    PASS  check-floorplan  8 s
    PASS  scan-sim  15 s
    PASS  reset-sim  9 s
    PASS  bist-sim  5 s
    PASS  timeout-sim  2 s
    PASS  ir-hotspots  12 s
    FAIL  power-compare  654 s
          FAIL full1600: filters 10.75 mW is not below virus's 8.33 mW
          FAIL busy1440: total 219.39 mW is not below virus's 183.54 mW;
               filters 13.25 mW is not below virus's 8.33 mW
    PASS  timing-report  192 s
    PASS  ir-report  9 s
    PASS  fill-coupling  533 s
          PASS func slow setup 0.568 -> 0.243 ns, hold 0.288 -> 0.291 ns
          PASS func fast setup 2.443 -> 2.444 ns, hold 0.086 -> 0.091 ns
          PASS shift slow setup 1.520 -> 1.268 ns, hold 0.288 -> 0.291 ns
          PASS shift fast setup 6.653 -> 6.579 ns, hold 0.086 -> 0.091 ns
          PASS bist slow setup 0.568 -> 0.243 ns, hold 0.288 -> 0.291 ns
          PASS bist fast setup 2.443 -> 2.444 ns, hold 0.086 -> 0.091 ns
    PASS  pad-order  1 s

With the fill extracted, the worst setup path is a new one of the ECO, from
the dither's threshold through its adder into vout_r[6] at the south edge,
at +0.243 ns in func and bist. Without fill it is not among the five worst
setup endpoints, which end at +1.128 ns, so the fill costs it at least
0.88 ns; its largest added loads are 19 fF and 13 fF on two of its wires.
In release 1.2 the worst path with fill was the line writer's at +0.473 ns,
which it still is among the old paths. No scan input path moves by more
than 0.011 ns.

power-compare fails as listed in ``signoff/pending``, with figures within
0.2 mW of release 1.2's. The floorplan check gave the scan chains as 635 to
642 flops, heads 82 um from the pads, tails 8 to 19 um from the shift
multiplexers, 105.9 mm of flop-to-flop wiring (102.4 mm in release 1.2)
and no hop over 1,246 um. ``doc/timing.rst``, ``doc/ir_report.rst``,
``doc/hotspots.rst`` (each hot spot within 0.01 mV of run 16) and
``runs/21_worst_paths.rst`` come from this run. ``make input-bus`` on the
same layout gave the clk_vin tree at 1.08 to 1.13 ns and the worst input
bit at +0.585 ns of func setup and +0.897 ns of shift hold, as in release 1.2.

8. Run 22: release 1.3
----------------------

Run 22 is ``make signoff SIGNOFF_JOBS=14`` from a clean clone of commit
fc8c475, which adds run 21's ``runs/signoff.csv`` and documents to commit
779edb7, with an empty build folder. The rebuild took about 26 minutes. Its
base DEF was release 1.2's (MD5 efc5f605bcf67dc1266e9719994cd339), and its
final DEF (MD5 079fb6487faf8a40eee24128e7f3a81f) and GDS (MD5
866309256f778ff32954361b9e7fe475) are the same files as run 21's. The
sign-off command ran with the release bars and ended after about 57
minutes::

    PASS  lock rebuilt design size structure antenna frozen placement bench
          grid equiv crossings parasitics electrical routing coverage slack
          corners macros constrained clocks sdc exceptions power gatesim ir
          mutants rtl lvs goals
    PASS  drc          3 of 3 items passed, 2680 s
            note: the kit's extra rules were not run: this is a release of
                  over 10,000 cells
    PASS  faults       10 of 10 items passed, 697 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=34815 cell_area_um2=7.1494e+05
             wire_length_um=3.3297e+06 power_mw=183.54 setup_slack_ns=0.56817
             hold_slack_ns=0.086054
    SIGNOFF PASS admiral: 33 passed; not applicable: levels

The sign-off step took 3,386 s. The own steps that had ended when the
release documents were committed::

    PASS  check-base  1 s
    PASS  equiv-final  17 s
    PASS  equiv-hold  5 s
    PASS  test-equiv-eco  155 s
    PASS  check-floorplan  10 s
    PASS  scan-sim  17 s
    PASS  reset-sim  9 s
    PASS  bist-sim  6 s
    PASS  timeout-sim  2 s
    PASS  ir-hotspots  10 s

The power comparison, the timing and IR reports, fill coupling and the pad
order were still running then, and the end of that session stopped them. They
were run again afterwards, one by one in the order of ``make signoff``, on
the same build folder of run 22 and with the same commands
(``make power-compare``, ``timing-report``, ``ir-report``, ``fill-coupling``
and ``pad-order``, the last compared with the committed pad order)::

    FAIL  power-compare  712 s
          FAIL full1600: filters 10.75 mW is not below virus's 8.33 mW
          FAIL busy1440: total 219.39 mW is not below virus's 183.54 mW;
               filters 13.25 mW is not below virus's 8.33 mW
    PASS  timing-report  174 s
    PASS  ir-report  7 s
    PASS  fill-coupling  516 s
    PASS  pad-order  2 s

So run 22's own steps passed 14 of 15, the power comparison failing as
``signoff/pending`` lists it, with run 21's figures. The timing report and the
IR report that run 22 generated equal the committed ones of run 21 line by
line, apart from the line that names the run, and its IR drop maps are the
same files. Fill coupling gave run 21's figures::

    PASS func slow setup 0.568 -> 0.243 ns, hold 0.288 -> 0.291 ns
    PASS func fast setup 2.443 -> 2.444 ns, hold 0.086 -> 0.091 ns
    PASS shift slow setup 1.520 -> 1.268 ns, hold 0.288 -> 0.291 ns
    PASS shift fast setup 6.653 -> 6.579 ns, hold 0.086 -> 0.091 ns
    PASS bist slow setup 0.568 -> 0.243 ns, hold 0.288 -> 0.291 ns
    PASS bist fast setup 2.443 -> 2.444 ns, hold 0.086 -> 0.091 ns

9. Stricter antenna deck
------------------------

The stricter antenna deck, as ``signoff help closing`` gives it for
ihp-sg13g2, ran on run 21's GDS (MD5 866309256f778ff32954361b9e7fe475,
the same file as run 22's): 31 rule categories and no marker, 2,541 s. The
PDK's extra DRC rules were not run on release 1.3's GDS (section 10).

10. Not done, and limits seen
-----------------------------

- The PDK's extra DRC rules (about 80 minutes) were not run on release
  1.3's GDS before the release. They passed on release 1.2's, and the ECO
  adds cells and wires only in the core, where the main deck and the
  router's checks pass. They were run afterwards and passed (run record 23,
  section 1).
- The GDS still holds five no-fill polygons of 5,354 to 7,956 points (Metal3
  to Metal5, datatype 23), over 4,095 but within the GDSII limit of 8,191.
- Equivalence against the RTL gives no answer, rather than a difference,
  for a fault inside the dither arithmetic (section 3). The bench run
  ``test=dither`` and its ten faults cover that logic instead.
- The bench does not cover free run with OUT_VSYNC = 0, where F has no
  vout_vs edge to count, the pixels of black lines in 6-bit mode (only their
  bits 1 and 0 are checked), or a whole 900-line 6-bit frame.
- The two mutants of release 1.2 (a class decision register that is never
  reset, a scan tie held at 1) still survive the sign-off command's draw.
  The bench catches the scan tie from run 24 on (run record 23, section 2).
