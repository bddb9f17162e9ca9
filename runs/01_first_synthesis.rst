.. ==========================================================================
.. 01_first_synthesis.rst  --  first synthesis and the choice of H_TAPS
.. ==========================================================================

Run 01: First Synthesis and H_TAPS
==================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF for wire estimates and the hierarchy kept for the count. The
first synthesis used H_TAPS = 4, the architecture's value, and a second one H_TAPS = 3,
the smallest accepted value. Both counts leave out the 83 pad cells and the ten
SRAMs.

The counts by unit are listed below (H_TAPS = 4, from the synthesis report).

=====================  ======
Unit                   Cells
=====================  ======
vertical_filter        19,849
horizontal_filter       4,950
line_reader             3,271
pixel_classifier        2,333
reg_file                2,010
line_writer             1,778
line_scheduler          1,362
mbist                   1,196
vin_fifo                1,059
timing_gen                816
scale_dda                 726
line_memory               693
admiral_core (glue)       678
coef_memory               386
spi_slave                 304
class_decision            120
vin_capture                60
=====================  ======

The totals at both values are given below.

=======  ===========  =========
H_TAPS   Std. cells   Registers
=======  ===========  =========
4        42,169       5,659
3        35,609       5,209
=======  ===========  =========

Cause. The filter estimate of about 250 cells for an 8-bit by 10-bit product
and its share of the sum came out near 360: with no full-adder cell in the
library a full adder takes four to five cells. The vertical filter alone is
half the chip at four taps.

Decision. H_TAPS = 3 comes nearest the specified 31,000 cells and was set in the
package. Throughput does not change with it. The bench cases were generated
again for three taps. The count is 15% above the specified size, and it is recorded as
an open item in the README; no logic was added or removed to move it.

Not run here: placement, timing after placement.
