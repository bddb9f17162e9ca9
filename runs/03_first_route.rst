.. ==========================================================================
.. 03_first_route.rst  --  first routed layout held to sign-off
.. ==========================================================================

Run 03: First Routed Layout
===========================

The design at commit d35e1e9 was built from synthesis through the clock tree,
global and detailed routing and the post-route repair (``make eco``), and the
sign-off command was run on the final DEF with every timing and layout check
(``--only size,structure,crossings,placement,macros,grid,routing,antenna,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``).
Fifteen of the sixteen checks passed.

The failing path is shown below (func and bist, slow corner, 5% derates,
extracted parasitics).

::

    fail setup/func/slow_1p08V_125C: -0.14786 ns (at least 0),
      u_core.u_mbist.expect_a[2]$_DFF_PP0_/Q to
      u_core.u_mbist.stage3_mismatch[1]$_DFF_PP0_/D; 1 of 11576 endpoints miss

Cause. The BIST compare register added in run 02 takes the expected word,
which fans out to all eight line SRAMs' compares. The post-route repair judged
it on the flow's own extraction at nominal capacitance and with no setup margin,
while sign-off scales the capacitance by 1.12 at the slow corner, so the repair
left 0.15 ns missing.

Fix. The repair stage now keeps 0.25 ns of setup and 0.05 ns of hold in hand
(run 04).

The figures of this run are given below.

==========================  ===========================
Figure                      Value
==========================  ===========================
Synthesized cells           35,374 (pads and SRAMs included)
Placed cell area            0.725 mm2
Die / core area             9.30 mm2 / 5.46 mm2
Wire length                 3.54 m, Metal2 to Metal5
Setup slack, worst          -0.148 ns (func, slow)
Hold slack, worst           +0.054 ns
Router violations           0
==========================  ===========================

Not run here: the bench, power, IR drop, DRC and LVS.
