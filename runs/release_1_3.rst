.. ----------------------------------------------------------------------------
.. release_1_3.rst  Release 1.3: revision 2 at both grades
.. ----------------------------------------------------------------------------

==================================================
Runs rel-1.3 and rel-1.3g: release 1.3, revision 2
==================================================

Release 1.3 is revision 2 at both grades (runs/revision_2.rst). Its
release runs were made on a clean checkout of commit 0aa91f5, with
build/ empty, one after the other:

- rel-1.3, ``make ECO=rev2 signoff RECORD=1``: the cell views, the
  default build's synthesis and every layout stage to release 1.1's
  finished layout, the revision's patched sources and reference
  synthesis, the three ECO stages, GDS, the revision's hand-off views,
  the sign-off command on signoff/moguer_sce_rev2.toml with ``--record``
  and the project's own checks. It took 57 minutes, with a CI dry run
  beside it for 18 of them.
- rel-1.3g, ``make GRADE=1g2 ECO=rev2 signoff RECORD=1``, the same for
  the grade. Its base layout, ECO stages and views were built in the
  same checkout while rel-1.3 ran (``make GRADE=1g2 ECO=rev2 synth gds
  handoff``), so that only one sign-off ran at a time.

Both rebuilt the released layouts bit for bit (final DEF SHA-256
43e70cec20b7... at 943 ps and 1cde527cea92... at 833 ps) and then the
revised layouts of runs r2-01 and r2-02 (a76e490a05f4... and
ecee7ef2359f...).

1 Verdict at 943 ps
===================

The sign-off command's summary of rel-1.3 (times left out):

::

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moguer_sce_rev2: 31 passed; not applicable: antenna, levels, record

Every own check of ``make ECO=rev2 signoff`` passed: the approved-list
check on the revision's four netlists (reference synthesis, patch,
repair, final: 0 cells outside the list, SLVT 3.75, 4.59, 4.59 and
4.25 %), the scan shift simulation of the final netlist (eight chains of
1,267, 10,136 flops, length spread 0), the reset X check on the revised
RTL and on the final netlist, the floorplan check and the view check (35
of 35). The frozen check held the start's pins, pin order, outline,
placement and clock tree, with the two settle flops excepted as new
sinks::

   frozen   pins | 0 changes
   frozen   pin_order | 0 changes
   frozen   outline | 0 changes
   frozen   placement | 0 changes
   frozen   clock_tree | 0 changes (note: frozen.except allows 2 changes)
   frozen   listed | 0 frozen.except names that match no change
   goals    cells_added | 17 (at most 100)
   goals    cells_moved | 0 (at most 0)
   goals    nets_rerouted | 47 (at most 120)

Equivalence held the revised final netlist to the revision's reference
synthesis, and the rebuilt check its abstract to release 1.1's::

   equiv    registers | 10137 of 10137 registers' next states proved equal to the synthesised netlist
   equiv    outputs | 166 of 166 outputs proved equal to the synthesised netlist
   rebuilt  views/moguer_sce.lef | equals build/rev2/views/moguer_sce.lef
   rebuilt  views/rev2/moguer_sce_SS.lib | 0 entries differ from build/rev2/views/moguer_sce_SS.lib

The run wrote 17 figures of moguer_sce_rev2 to runs/signoff.csv, among
them setup_slack_ns 0.066872, hold_slack_ns 0.01606, power_mw 167.975,
synth_cells 50283 and wire_length_um 940100. IR drop is 1.23 % on VDD
(8.59 mV at u_index_translator.u_prefix.u_macro) and 0.97 % on VSS,
release 1.1's to the digit shown, and power 2 uW above it.

2 Verdict at 833 ps
===================

The sign-off command's summary of rel-1.3g (times left out):

::

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  crossings    13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moguer_sce_1g2_rev2: 31 passed; not applicable: antenna, levels, record

Every own check of ``make GRADE=1g2 ECO=rev2 signoff`` passed, as at
943 ps: the list check on the four netlists (0 outside the list, SLVT
5.79, 6.32, 6.32 and 5.57 %), scan shift, reset X, floorplan and the
view check (35 of 35). The frozen, goals, equiv and rebuilt items read
as at 943 ps (cells_added 17, cells_moved 0, nets_rerouted 47; 10137 of
10137 registers' next states; the grade's revised LEF equal to
views/moguer_sce.lef and its Liberty to views/1g2_rev2). It wrote 17
figures of moguer_sce_1g2_rev2, among them setup_slack_ns 0.051223,
hold_slack_ns 0.010897 and power_mw 182.271. IR drop is 1.30 % on VDD and
1.04 % on VSS, and power on the workload 182.27 mW, release 1.2's.

3 Runs on the records commit
============================

The records commit c97249a adds both revisions' rows of runs/signoff.csv
and the make target for the table below; it changes no stage's input.
On the release checkout, brought to c97249a, ``make signoff`` and then
``make GRADE=1g2 signoff`` ran again on the layouts that it had rebuilt.

``make signoff`` rebuilt no layout stage (the base layout of rel-1.3 was
reused; only its GDS and final extraction, which the revision had not
needed, were made) and gave, in 37 minutes::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

with every own check passing (list check on the five netlists, scan
shift, reset X, floorplan, view check 35 of 35) and make's exit status
0. Release 1.1's layout and figures are unchanged by revision 2.

``make GRADE=1g2 signoff`` then gave, in 33 minutes::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels

with every own check passing and make's exit status 0. ``make
eco-compare`` on that checkout then wrote runs/revision_2_compare.rst,
the four configurations' figures side by side from these four sign-off
runs.

4 Runs on the release commit
============================

The release commit 7d6d35b adds the release paragraph of the README
(section 3) and this section's heading; it changes no stage's input.
The release checkout, with the builds of sections 1 to 3 in build/, was
brought to 7d6d35b and ``signoff run --release`` ran on each
configuration, one after the other, with nothing rebuilt in between:

::

   signoff run signoff/moguer_sce_rev2.toml --release      (26 minutes)
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce_rev2: 32 passed; not applicable: antenna, levels

   signoff run signoff/moguer_sce_1g2_rev2.toml --release  (30 minutes)
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce_1g2_rev2: 32 passed; not applicable: antenna, levels

   signoff run signoff/moguer_sce.toml --release           (30 minutes)
   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/moguer_sce_1g2.toml --release       (30 minutes)
   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels

Every check of each run passed; antenna (the kit has no antenna rules)
and levels (no macro is a hardened block) had nothing to judge, and
frozen applies only to the revisions. The record checks compared each
run's figures with its own rows of runs/signoff.csv and found all within
their bounds. The figures that the runs printed equal those of sections
1 to 3:

========================= ========== ========== ========== ==========
Figure                    moguer_sce _1g2       _rev2      _1g2_rev2
========================= ========== ========== ========== ==========
period_ns                 0.943      0.833      0.943      0.833
setup_slack_ns            0.066872   0.051223   0.066872   0.051223
hold_slack_ns             0.01606    0.01077    0.01606    0.010897
power_mw                  167.97     182.27     167.97     182.27
synth_cells               51711      52037      50283      51273
bench_eval_latency        19         19         20         20
timed_endpoints           57301      57301      57311      57311
excepted_endpoints        397        385        402        390
========================= ========== ========== ========== ==========

Release 1.3 is commit 7d6d35b.
