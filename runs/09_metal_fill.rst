.. ==========================================================================
.. 09_metal_fill.rst  --  metal fill and DRC of the run 06 layout
.. ==========================================================================

Run 09: Metal Fill and DRC
==========================

Run 06 left DRC open on 15 density windows of 800 um (rule MFil.h, 25%
minimum coverage) on Metal1 to Metal5, in the east half of the core, where the
kit's fill squares on their fixed grid find little room between the wires. The
GDS stage now adds a fill of the project's own after the kit's metal fill
(``flow/fill_metal.py``, commit 448ac0e). It works in tiles of 200 um, and in
every density window under 30% it fills each tile under 30% with rectangles of
1 x 4, 4 x 1, 2 x 2 and 1 x 1 um. Fill keeps 0.42 um from drawn metal and pins
(MFil.c), 0.6 um from other fill and 1.0 um from TRANS, and stays out of the
seal ring, the pad cells, the bond pads and the SRAMs.

The layout is run 06's: the stage chain was rebuilt from a clean start on
commit 448ac0e, and the routed DEF came out byte for byte equal to the one
that run 06 signed off. Only the GDS stages ran again (``make gds``, 22 minutes
from synthesis on). The fill script printed the lowest window of each layer:

========  ===============  ================  ===========  =============
Layer     Windows < 30%    Tiles filled      Added        Lowest window
========  ===============  ================  ===========  =============
Metal1    7                32                0.208 mm2    22.6% to 34.4%
Metal2    7                29                0.113 mm2    21.1% to 29.3%
Metal3    8                32                0.155 mm2    22.4% to 32.7%
Metal4    7                35                0.169 mm2    23.6% to 33.4%
Metal5    18               87                0.241 mm2    19.6% to 28.2%
========  ===============  ================  ===========  =============

DRC and LVS of the filled GDS (``signoff run signoff/admiral.toml -j 6 --only
drc,lvs``, 43 minutes):

::

    FAIL  drc   3 of 4 items passed, 2533 s
            fail pending/rule/M*Fil.h: nothing fails under the pending row
                 admiral:drc:rule/M*Fil.h: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false
            note: not counted: 1063 markers inside black boxes, where a bond pad
                  meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  lvs   25 of 25 items passed, 2573 s

Every density window passes, and no other rule gained a marker. The DRC item
failed only on the open-list row that no longer had anything under it; the row
was removed. The extraction that sign-off times does not see fill. Its bound
on timing is given in the record of the closing run.
