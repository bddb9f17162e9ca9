.. ==========================================================================
.. 10_grid_input_bus.rst  --  supply pad joins, wider grid, input bus tree
.. ==========================================================================

Run 10: Supply Pad Joins and the Input Bus Tree
===============================================

Run 08 listed the virus's hot spots but cleared none. The drop was spread
over the whole core, and 4.6 mV of VDD's 7.21 mV was already present at the
core's edge. Read from the grid, the cause was the pads: the ring generator
joins the core ring to a supply pad only where a TopMetal2 strap runs
straight out to it, so the east and west pads had joins and the north and
south pads had none (u_pad_vdd_0, u_pad_vdd_1, u_pad_vdd_3 and the VSS pads
beside them). Their current reached the ring through the pad cells' own rails
to the nearest joined pad.

The floorplan script now joins every supply pad to its ring, found by query
from the pad cells and the ring's shapes: VDD on TopMetal2 from the pad's
TopMetal2 pin, VSS on TopMetal1 across the VDD ring on the north and south, and
on TopMetal2 with TopVia2 arrays on the east and west. The ring is 13 um wide
instead of 10, 3 um from the core, and the TopMetal2 straps are 12 um wide
instead of 6 at the same 75.6 um pitch. No Metal1 to TopMetal1 via stack was
added, so no signal track was lost. Grid variants were compared first by
solving the run 06 database with the sign-off power and sources; the pad
joins gave most of the gain, and denser TopMetal1 straps, which cost Metal2
to Metal5 tracks, were not needed.

The first route of this grid left 590 faults, all TopVia2 cut spacing and cut
shorts on VSS at the east and west pads, where the new joins' via arrays lay
on the ring generator's own. A join now places a via only where no grid via
stands, and detailed routing then ended with no violation (commit a40db23).

The input bus moved too. clk_vin now sits in the middle of the input bus on
the west side, between vin_g[1] and vin_g[2]. The capture registers are held
in front of their pads during global placement and get a tree of their own
from the clk_vin multiplexer, built after the main tree.

A partial sign-off run of this layout (``--only slack, clocks, electrical,
power, ir, grid, routing, antenna, placement, macros``, layout of commit
a40db23) passed every check it ran:

::

    PASS  placement grid antenna electrical slack routing macros clocks power
    PASS  ir   drop/VDD 0.27675 % (at most 1.6), 3.32 mV at clkbuf_leaf_0__040_ (1041.84, 1522.83)
               drop/VSS 0.28833 % (at most 1.6), 3.46 mV at clkbuf_leaf_4__040_ (1940.88, 1913.07)
    setup/func/slow_1p08V_125C 0.090036 ns, vin_r[2] to u_core.u_timing_gen.vout_b[4]$_DFF_PP0_/SCD
    hold/func/fast_1p32V_m40C  0.080255 ns
    figures: power_mw=183.09 setup_slack_ns=0.090036 hold_slack_ns=0.080255

The worst setup path is a scan-in path, from a shared pixel pin through its
shift-mode hold delay to the scan input of a chain's last register, which
sign-off times in the functional mode as well.

The input bus report of the flow (``make input-bus``) gives, on the same
layout:

===================================  ==================  ==================
Figure                               Run 06              Run 10
===================================  ==================  ==================
clk_vin pad, port to core pin, slow  1.19 ns             1.19 ns
clk_vin tree to capture, slow        1.43 to 1.47 ns     1.14 to 1.19 ns
clk_vin tree to capture, fast        0.61 to 0.63 ns     0.49 to 0.51 ns
Worst input setup slack, slow        0.085 ns            0.456 ns
Worst input hold slack, slow         0.886 ns            1.514 ns
VDD worst drop (virus)               7.21 mV, 0.601%     3.32 mV, 0.277%
VSS worst drop (virus)               6.18 mV, 0.515%     3.46 mV, 0.288%
Worst setup slack (sign-off)         +0.480 ns           +0.090 ns
Worst hold slack (sign-off)          +0.083 ns           +0.080 ns
===================================  ==================  ==================

The run 06 input bus figures come from a rebuild of the run 06 flow with the
same report. The clk_vin tree is still over the 0.8 ns that the input window
leaves at the slow corner, so every input bit keeps three delay cells (about
1.64 ns at slow), which shift mode needs anyway: there the capture registers
are clocked through the clk_core pad. This stays open as clk-vin-insertion.
Clock buffers were not spread: after the pad joins the worst drop is 3.5 mV,
a fifth of the limit, and the region list of the closing run gives the power
under each region by unit and clock tree.
