.. ==========================================================================
.. 15_scan_order_constraints.rst  --  scan order, crossing bounds, hot spots
.. ==========================================================================

Run 15: Scan Order, Crossing Bounds and the Hot-Spot List
=========================================================

Run 15 is the layout flow of commit ff253c6 from synthesis to GDS
(``make synth floorplan place cts global-route route eco gds``). It brings a
new scan chain order and scoped crossing bounds. The RTL is unchanged.

.. image:: ../doc/images/admiral_layout_run15.png
   :width: 320px
   :alt: routed layout of run 15

The picture above was drawn from run 15's routed database
(``make layout-picture``). It shows no fill.

1. Scan chain order
-------------------

The stitch of release 1.1 sorted each horizontal band of flops by x and used
the 40 um strip only as a tie-break, because Tcl's lsort is stable and the
outer sort wins. Every chain therefore began at the east edge, 2.7 to 3.1 mm
from its scan input pad on the north edge, and ended 1.1 to 2.1 mm from its
shift multiplexer. The scan input wire of vin_r[2] set the func and bist
worst setup of release 1.1 (+0.090 ns).

The chains are now ordered from the global placement by
``scripts/scan_order.py`` (specification, section 11.1). Chain k runs from
the capture register of vin_r[k] to the output register of vout_r[k], which
sits beside its shift multiplexer, through the flops nearest the line
between them, and is then shortened by 2-opt and moves between chains. The
floorplan check measures each chain's ends and hops. On the routed DEF of
release 1.1 (run 14) it fails, and on run 15 it passes:

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
     - Run 14 (release 1.1)
     - Run 15
   * - Head from scan input pad (um)
     - 100
     - 2,743 to 3,056
     - 82
   * - Tail from shift multiplexer (um)
     - 100
     - 1,133 to 2,055
     - 8 to 19
   * - Flop-to-flop wiring (mm)
     - 120
     - 260.7
     - 102.4
   * - Longest hop (um)
     - 1,500
     - 1,667
     - 1,246
   * - Chain lengths
     - within 10
     - 638 to 639
     - 635 to 642

The longest hop of run 15 enters the output register of vout_r[7] on the
south edge, below the line SRAMs. A first version without the weight on long
hops reached 1,861 um on one rebuild, which the limit would have failed.
The shorter chains also cut global-route overflow from 128 tracks (run 14)
to 15.

2. Crossing bounds
------------------

The clk_vin to clk_core bound of the pixel FIFO also bound the vin_r pins
into the chain heads' scan data pins, which func and bist never sample. Each
crossing bound now starts at the registers that launch its crossing, and
scan data pins between clocks get the 40 ns shift period with no hold check
(specification, section 3.6). An exception-free version was not possible:
the sign-off crossing check fails any endpoint between clocks that loses its
bound. On run 14's layout and parasitics every cross-clock endpoint kept a
bound, and 53 moved from 10 to 40 ns. Sign-off timing of the new
constraints on that layout gave func and bist setup +0.515 ns (was +0.090),
with shift and hold unchanged.

The flow's own func report had shown -1.35 ns on these paths. The flow's
extraction puts 1.62 pF on each port-to-pad net, while sign-off sees only
the pad's 0.22 pF pin, so the board driver and the pad take about 1.5 ns
longer in the flow's report. That pessimism remains on every input-port path
of the flow's reports.

The flow's timing at its last stage (extracted, after repair):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, run 14 layout (ns)
     - Setup, run 15 (ns)
     - Hold, run 15 (ns)
   * - func and bist, slow
     - -1.346
     - +0.585
     - +0.266
   * - func and bist, fast
     - +1.487
     - +2.144
     - +0.104
   * - shift, slow
     - +1.345
     - +0.757
     - +0.266

The shift slow figure is the rst_n release into the register resets,
0.59 ns less than in run 14.

3. Hot spots and clock buffers
------------------------------

``make clock-clusters`` counted the clock cells in each TopMetal mesh cell
of run 14. The spreading step that was tried on that layout lowered no
region's drop and failed the clock slew check, so it is not in the flow. Its
figures are in ``15_clock_spread_trial.rst``, which the hand-off hot-spot
list (``doc/hotspots.rst``, generated from run 14) includes.

4. Whole sign-off with --record
-------------------------------

``signoff run signoff/admiral.toml -j 11 --record`` on this layout took
53 min and ended ``SIGNOFF PASS admiral: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. ``runs/signoff.csv`` is renewed from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 record (release 1.0 and 1.1 layout)
     - Run 15
   * - Setup slack (func and bist, slow)
     - +0.090 ns
     - +0.568 ns
   * - Hold slack (fast)
     - +0.082 ns
     - +0.086 ns
   * - Virus power
     - 183.10 mW
     - 183.38 mW
   * - IR drop, VDD and VSS
     - 0.279%, 0.288%
     - 0.272%, 0.275%
   * - Signal wire
     - 3.60 m
     - 3.30 m
   * - Synthesized cells
     - 34,866
     - 34,839

The func and bist worst setup path now runs inside the line writer
(``hold_index[0]`` to ``write_data[0][15]``, +0.568 ns), and the worst scan
input path is reported apart in the Timing Report (``doc/timing.rst``,
generated from this run) and ``15_worst_paths.rst``. Synthesis reads the new
crossing constraints, so the cell count moved by 27 cells. The
specification still plans 34,866.

5. Not done in this run
-----------------------

- The release run from a clean checkout (release 1.2) was not run.
- Fill coupling, the power comparison, the IR report and the hot-spot list
  were not run on this layout. The scan input no-fill shapes are kept until
  fill coupling is measured.
