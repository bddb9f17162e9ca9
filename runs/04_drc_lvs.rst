.. ==========================================================================
.. 04_drc_lvs.rst  --  first DRC and LVS of the merged GDS
.. ==========================================================================

Run 04: First DRC and LVS
=========================

The layout was built from the RTL of commit 050c735 with the stages after
placement as committed in d35e1e9 (post-route repair, Metal5 port pins on the
bond pads, Activ and GatPoly fill of our own, the kit's metal fill with its
Activ step left out, seal ring). The sign-off command ran its decks on the GDS
(``--only drc,lvs``, 41 minutes on 4 threads). The kit's extra rules were not
run, as ``[decks] extra_rules = false`` states, because they take over an hour
on a 3 mm die.

The report's lines are shown below.

::

    PASS  lvs          25 of 25 items passed, 2340 s
    FAIL  drc          3 of 8 items passed, 2447 s
      fail rule/M1Fil.h: 1 of 'Min. Metal1 and Metal1:filler coverage ratio for
           any 800.0 x 800.0 um2 chip area [%]: 25.00' at (2400.00, 800.00)
      fail rule/M2Fil.h: 4 ... at (2000.00, 1200.00), (2400.00, 1200.00), ...
      fail rule/M3Fil.h: 4 ...
      fail rule/M4Fil.h: 2 ... at (2400.00, 1200.00), (2400.00, 1600.00)
      fail rule/M5Fil.h: 4 ... at (2000.00, 1200.00), (2000.00, 1600.00), ...
      note: not counted: 1063 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

Findings. LVS is clean: every pin and port is on the net that the database
gives it. DRC finds no spacing, width, enclosure or antenna fault; its only
markers are 15 density windows of 800 um where Metal1 to Metal5 with fill cover
less than 25%. They lie in the east half of the core, over the filter logic and
beside the coefficient SRAMs (x from 2000 to 2800 um).

Cause. The kit's metal fill, run without its Activ step, does not reach the
coverage there. It is open, with the figure, in the list of open items.

Not run here: the kit's extra rules, the stricter antenna deck.
