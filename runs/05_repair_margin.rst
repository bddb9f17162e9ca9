.. ==========================================================================
.. 05_repair_margin.rst  --  post-route repair margin, remaining BIST path
.. ==========================================================================

Run 05: Post-route Repair Margin
================================

The post-route repair of commit bbb8a61 keeps 0.25 ns of setup and 0.05 ns of
hold in hand. The layout was built again from the route of run 03 and held to
the same sixteen sign-off checks. Fifteen passed, as before, and the BIST
compare path still misses setup by the same 0.148 ns at the slow corner in func
and bist mode.

The repair log shows why.

::

    [INFO RSZ-0094] Found 8 endpoints with setup violations.
    [INFO RSZ-9930] The repair is taken back (WNS -0.960, TNS -7.7, area +0.2%):
                    timed in full, it ended worse than it began.

Cause. In the flow's own extraction the worst ends are the output ports, at
-0.876 ns, because their pad pins carry the bond pads' metal, which sign-off
does not count (sign-off has those outputs met). The repair is judged by that
worst slack, so it is taken back, and the BIST compare, which the flow's timing
puts above the margin, is never worked on. Two further trials were made and not
kept: a margin of 0.6 ns, and the output ports left out of the repair session
by a false path. Both ended with the same rollback.

Next fix. Either an extraction in the repair session that matches sign-off's
at the pad pins, so that the outputs stop hiding the core's paths, or a
targeted resize of the expected-data registers of ``mbist`` and their fan-out
to the eight line SRAMs' compares. The miss is in the list of open items.

The figures from the sign-off report are given below.

::

    PASS  size, structure, crossings, placement, antenna, grid, routing,
          macros, parasitics, electrical, corners, clocks, constrained,
          exceptions, sdc
    FAIL  slack        61 of 63 items passed
      fail setup/func/slow_1p08V_125C: -0.14786 ns,
           u_core.u_mbist.expect_a[2]$_DFF_PP0_/Q to
           u_core.u_mbist.stage3_mismatch[1]$_DFF_PP0_/D
    figures: synth_cells=35374 die_area_um2=9.2964e+06 core_area_um2=5.463e+06
             cell_area_um2=7.2568e+05 wire_length_um=3.543e+06
             setup_slack_ns=-0.14786 hold_slack_ns=0.054479

Not run here: the bench, power, IR drop, DRC and LVS of this layout.
