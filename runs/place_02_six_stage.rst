.. ----------------------------------------------------------------------------
.. place_02_six_stage.rst  Placement with the six-stage multiplier
.. ----------------------------------------------------------------------------

=========================================
Run pl-02: placement, six-stage multiplier
=========================================

The field multiplier was split into six stages (two carry-save stages,
the 62-bit add, the fold tree, the 34-bit add and the last fold), and the
synthesis estimate was given the constraints' 5% late derate. The run is
the CI flow on a clean checkout.

The table compares the two placements at SS in func mode.

======================== ============ ============
Figure                   pl-01        pl-02
======================== ============ ============
Instances (synthesis)    49,115       50,244
Flops                    9,264        10,133
SLVT share (synthesis)   3.5 %        3.75 %
WNS after repair_design  −196.4 ps    −451.7 ps
WNS after repair_timing  +36.1 ps     +70.8 ps
TNS after repair_timing  0            0
Placed utilization       54.0 %       54.5 %
======================== ============ ============

The worst paths after repair_timing are now the four-product sum
(``u_mul_array.result_sum``, +70.8 ps) and the fold unit's differences
(``u_fold_unit.difference_value``, +76.7 ps). The multiplier's own stages
no longer appear among them.

The slack after repair_design alone is worse than in pl-01. The flow
writes paths only after repair_timing, so the paths behind the −451.7 ps
were not read, and its cause is not known.
