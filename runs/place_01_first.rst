.. ----------------------------------------------------------------------------
.. place_01_first.rst  First placement of the full design
.. ----------------------------------------------------------------------------

===============================
Run pl-01: first placement
===============================

The first netlist of the complete RTL (four-stage field multiplier) was
placed on the designed floorplan: a 5:1 die of 622.35 x 124.47 um, the
23 macros in one row on the south edge, the logic band above them.

Timing after each placement step, at SS in func mode with 5% OCV and
28 ps of setup uncertainty, is listed below.

======================== ============ ============
Step                     WNS (ps)     TNS (ps)
======================== ============ ============
Global placement         −304         −12,500
repair_design            −196.4       −9,499
repair_timing            +36.1        0
======================== ============ ============

The worst paths after repair_timing all lay in the field multiplier:
``u_mul_array.g_four.g_multiplier[2].u_multiplier.full_product[61]`` to
``folded[33]`` at +36.1 ps over 22 gate levels, with wire loads of 1 to
9 fF, so logic depth and not wire set the path. The four-product sum
``u_mul_array.result_sum`` followed at +46.5 ps. Fold-buffer reads had
+121 ps and +132 ps, the pk outputs +142 ps and the tr outputs +144 ps.

Whole-top synthesis of the same RTL had shown the multiplier's fold and
the sum missing by up to 117 ps. The fix went into the RTL: the field
multiplier was split from four stages into six (run pl-02).

A trial global route gave 216 gcell edges over capacity, all with free
tracks, the tightest in the weight-buffer channels near x = 540 um.
