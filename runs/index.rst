.. ==========================================================================
.. index.rst  --  table of runs
.. ==========================================================================

Runs
====

Each run below decided something; its record gives the reports' lines, the
cause and the fix. Slacks are sign-off's at the slow corner unless a record
says otherwise. A dash means the run did not reach that stage.

=====  =========  ======================  ==========  ========  ========  =========  ======  =========
Run    Commit     Stage reached           WNS (ns)    TNS (ns)  Hold (ns) Overflow   DRC     Cells
=====  =========  ======================  ==========  ========  ========  =========  ======  =========
01     95d09d8    synthesis               --          --        --        --         --      42,169 / 35,609
02     a1d4b99    detailed placement      -0.716 [1]  -4.10     -0.585    --         --      35,313
03     d35e1e9    post-route repair       -0.148      -0.148    +0.054    54 [4]     --      35,374
04     050c735    GDS, DRC and LVS        +0.641 [2]  0         +0.058    --         15 [3]  --
05     bbb8a61    post-route repair       -0.148      -0.148    +0.054    54 [4]     --      35,374
=====  =========  ======================  ==========  ========  ========  =========  ======  =========

[1] Placed, ideal clocks, the flow's own report; the worst path is an output
against the forwarded clock, which has no pad or tree delay before the tree.
[2] The layout of run 04 came from older RTL, without the registered BIST
compare.
[3] Metal density windows only; LVS clean.
[4] Tracks over the capacity that global routing holds in reserve, on 53
gcell edges, none short of tracks; detailed routing left no violation.

Records:

- ``01_first_synthesis.rst``: cell count by unit and the choice of H_TAPS
- ``02_trial_placement.rst``: the classifier's long path and its fix, SRAM-input hold
- ``03_first_route.rst``: sign-off of the first routed layout
- ``04_drc_lvs.rst``: first DRC and LVS of the merged GDS
- ``05_repair_margin.rst``: post-route repair margin and the remaining BIST path
