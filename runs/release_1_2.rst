.. ----------------------------------------------------------------------------
.. release_1_2.rst  Release 1.2: the 1.2 GHz grade's release run
.. ----------------------------------------------------------------------------

=====================================
Run rel-1.2: release 1.2, grade 1.2 GHz
=====================================

``make GRADE=1g2 signoff RECORD=1`` ran on a clean checkout of commit
f05f5a2, with build/ empty: view generation, the grade's synthesis at
833 ps, every layout stage with the ECO, GDS, the grade's hand-off views,
the sign-off command on signoff/moguer_sce_1g2.toml with ``--record``
and the project's own checks on the grade's netlists and views. It took
58 minutes on this machine, beside a rebuild of the default design in a
second checkout. The synthesized netlist and the final DEF came out with
the same SHA-256 as those of run gr-02 (final DEF 1cde527cea92...), so
the layout of rel-1.2 is that of gr-02 bit for bit (runs/grade_01.rst).

The release commit adds the grade's rows of runs/signoff.csv (written by
this run through ``--record``) and the release documents. Between
f05f5a2 and it, synthesis takes the grade's constraints through its own
variable (SYNTH_SDC), CI runs the grade's chain, and make draws the
grade's picture; none of these changes a stage's signature, which the
runs on the release commit show (section 3).

1 Verdict
=========

The sign-off command's summary of rel-1.2 (times left out):

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       15 of 15 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moguer_sce_1g2: 30 passed; not applicable: frozen, antenna, levels, record

The rebuilt check compared the LEF that the grade's hand-off wrote with
release 1.1's committed views/moguer_sce.lef and found them equal, and
the grade's three Liberty views equal to views/1g2::

   rebuilt views/moguer_sce.lef | equals build/1g2/views/moguer_sce.lef

The sdc check held the func period to the grade's own [[timing.clock]]
entry at every corner, found none of its tighter entries binding nothing,
and read the target from design_1g2.json::

   sdc target/clk | 0.833 ns (at most 0.833), the shortest period of any mode, against the design's target_ns Every own check of ``make
signoff`` passed and make exited 0: the approved-list check on the
grade's five netlists, the scan shift through all eight chains and the
reset X check on the final netlist (the reset check on the RTL too), the
floorplan check on the final layout and the view read-back (0 of 35
items failed). The four mutation survivors are those of release 1.1's
README, in both draws.

2 Figures
=========

============================== ==================================================
Figure                         Value
============================== ==================================================
Core period                    833 ps at SS in func mode
Setup WNS, func                +51.2 ps SS, +116.3 ps TT, +141.4 ps FF
Setup WNS, shift               +4.21 ns SS, +4.75 ns TT, +5.05 ns FF
TNS, setup and hold            0 in every mode and corner
Hold WNS, func                 +35.9 ps SS, +20.5 ps TT, +11.0 ps FF
Hold WNS, shift                +35.9 ps SS, +21.8 ps TT, +10.8 ps FF
Port-register skew, clk        26.2 ps at the worst corner (limit 41.7 ps)
Clock skew, latency, slew      49.4 ps, 384 ps at SS, 39.2 ps at TT (limit 60)
Router violations, DRC         0, 0 markers (93,366 stock markers not judged)
LVS                            pass
IR drop                        1.30 % VDD (9.1 mV), 1.04 % VSS (7.3 mV)
Power, workload at TT          182.3 mW, 144.6 mW of it in the macros
Leakage, clock network         3.05 mW, 7.20 mW
Workload                       56.2 us, 10.24 uJ; 64,834 slice cycles at 4
                               multipliers, latency 19
SLVT share                     7.53 % synthesis, 4.65 % scan, 5.53 % tree,
                               6.32 % route, 5.57 % final
Cells outside the list         0 on all five netlists
Die area, utilization          78,137.5 um² (625.05 x 125.01 um), 54.8 % placed
Instances                      52,037 synthesized, 65,449 placed cells
Wire length                    933,012 um
Abstract                       equal to release 1.1's views/moguer_sce.lef
Coverage                       99.7 % lines, 99.5 % branches
Mutants                        27 of 30 (all), 19 of 20 (control)
============================== ==================================================

The worst setup path at SS runs from u_weight_gen.active to
u_fold_unit.issue_b[107], the fold unit's operand select; the flow's
finish report had the transcript's tr_out_ready to u_sequencer.state[2]
at +49.8 ps, 1.4 ps below sign-off's worst. The worst hold at FF is
pk_data[115] to u_load_unit.beat_data[115].

3 Runs on the release commit
============================

The release commit 06dcfab was pulled into the checkout of rel-1.2,
into which the default build of the second checkout (final DEF
43e70cec20b7..., release 1.1's) had been copied. Neither make call
redid a stage: the grade's and the default's stage signatures at the
release commit equal those of the builds. The runs gave:

::

   make signoff                                    (35 minutes)
   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   (make exit 0: every own check passed)

   make GRADE=1g2 signoff                          (35 minutes)
   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels
   (make exit 0: every own check passed, view check 0 of 35 items failed)

   signoff run signoff/moguer_sce_1g2.toml --release     (29 minutes)
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/moguer_sce.toml --release         (34 minutes)
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

The record checks compared each run's figures with its own rows of
runs/signoff.csv and found all 19 within their bounds. runs/grade_compare.rst
sets the two grades' figures side by side, from the reports of the two
``make signoff`` runs, which scripts/grade_compare.py read.
