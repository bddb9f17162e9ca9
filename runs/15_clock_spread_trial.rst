A clock-buffer spreading step was tried in the clock-tree stage on the
layout of run 14 (6df8634), and it is not in the flow, because it lowered no
region's drop. ``make clock-clusters`` found 20 mesh cells over the filters
and SRAMs with more than 8 clock cells (19 at most), but no mesh cell drew
more than 0.11 mW of clock power, and the whole tree draws 7.3 mW of the
virus's 183 mW. Registers beside the buffers dropped the same as the
buffers, within 0.1 mV. The step cut the core into 50 um windows of at most
8 clock buffers and moved 48 of the 1,626 buffers out of the 20 crowded
windows, then legalized them with two free sites on each side. The power and
IR checks of the sign-off command gave the figures below on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - With spreading
   * - VDD worst drop
     - 3.35 mV
     - 3.26 mV, in a mesh cell whose 6 buffers did not move
   * - VSS worst drop
     - 3.46 mV
     - 3.48 mV
   * - Mesh cells whose buffer count changed (26)
     -
     - VDD -0.09 to +0.05 mV, VSS -0.04 to +0.92 mV
   * - Other mesh cells (276)
     -
     - standard deviation 0.02 mV (VDD), 0.04 mV (VSS)
   * - Sign-off hold slack
     - +0.082 ns
     - +0.054 ns
   * - Sign-off clock slew
     - pass
     - fail, 226.66 ps against 150 ps at five vin_fifo registers

The run 08 region whose power was 62% in a cluster of five clock buffers
(VSS, 829 to 1660 x 355 to 527 um) draws 0.07 mW in all, and holds six
clock cells in run 14.
