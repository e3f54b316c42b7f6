.. ----------------------------------------------------------------------------
.. release_notes.rst  Releases of the block and their sign-off runs
.. ----------------------------------------------------------------------------

========================
Moguer-SCE release notes
========================

Every release of Moguer-SCE is named by its commit, since the repository
keeps no tags. A release run is ``make signoff RECORD=1`` on a clean
checkout with build/ empty. It builds every stage, runs the sign-off
command and the project's own checks, and writes the release's rows of
runs/signoff.csv. Later runs on the same checkout compare the figures
with those rows, and ``signoff run --release`` applies the release bars
on the release commit. Only SIGNOFF PASS is signed off.

Each release's figures are those of the run named beside them, at SS in
func mode unless the row says otherwise. Power is taken on the bench's
workload at TT.

1 Release 1.0
=============

Release 1.0 is commit ce1d15c. It is the first signed-off layout of the
RTL frozen at commit b36d03d, in the outline fixed at RTL freeze: a die
of 625.05 x 125.01 um (78,138 um²) with a core of 620.73 x 120.69 um
(74,916 um²). The layout is that of run so-02 bit for bit, closed with
the ECO stage on the routed layout, and the pin placer chose the places
of its 494 signal pins. Release 1.0 stays buildable from its own commit.

The release run rel-1 ran on a clean checkout of commit a1ac702. The
release commit was then checked out in the same folder for the two runs
after it. The table gives the three runs.

================================================= ======= ==================
Command                                           Commit  Record
================================================= ======= ==================
``make signoff RECORD=1`` (rel-1)                 a1ac702 written
``make signoff``                                  ce1d15c compared, 19 of 19
``signoff run signoff/moguer_sce.toml --release`` ce1d15c compared
================================================= ======= ==================

They gave, in the same order:

::

   SIGNOFF PASS moguer_sce: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

Every own check passed in both ``make signoff`` runs. The run on the
release commit redid the stages from the floorplan on and gave the same
final DEF as rel-1. The table gives the main figures.

============================== ================================================== =====
Figure                         Value                                              Run
============================== ================================================== =====
Setup WNS, func                +52.9 ps SS, +169.7 ps TT, +223.8 ps FF            rel-1
Setup WNS, shift               +4.19 ns SS, +4.72 ns TT, +5.02 ns FF              rel-1
Hold WNS, func and shift       +37.3 ps SS, +25.2 ps TT, +16.0 ps FF              rel-1
Port-register skew, clk        20.3 ps SS (limit 47.2 ps)                         rel-1
Clock skew, latency, slew      42.4 ps, 436 ps at SS, 39.3 ps at TT (limit 60)    rel-1
Router violations, DRC, LVS    0, 0 markers, pass                                 rel-1
IR drop                        1.23 % VDD (8.6 mV), 0.89 % VSS (6.2 mV)           rel-1
Power, workload at TT          167.8 mW, 136.2 mW of it in the macros             rel-1
SLVT share                     5.30 % synthesis, 4.02 % scan, 3.55 % tree,        rel-1
                               3.89 % route, 3.46 % final
Cells outside the list         0 on all five netlists                             rel-1
Die area, utilization          78,137.5 um², 54.6 % placed                        rel-1
Instances                      51,711 synthesized, 63,474 placed cells            rel-1
Coverage                       99.7 % lines, 99.5 % branches                      rel-1
Mutants caught                 27 of 30 (all), 19 of 20 (control)                 rel-1
Workload                       64,834 slice cycles at 4 multipliers, latency 19   rel-1
============================== ================================================== =====

2 Release 1.1
=============

Release 1.1 is commit 5b19508, at 943 ps (1.06 GHz) at SS. It places
every one of the 494 signal pins at its position in the pin plan, which
the floorplan check holds, and its abstract leaves the 29 VDD and 29 VSS
M9 supply shapes open from above (run so-03). RTL and synthesis are
release 1.0's, so the netlist is unchanged. Plain ``make`` and ``make
signoff`` still build this design, in build/.

The release run rel-1.1 ran on a clean checkout of commit 7799203, from
which the release commit differs only in runs/signoff.csv and documents.
It rebuilt the layout of run so-03 bit for bit (final DEF SHA-256
43e70cec20b7...). The table gives rel-1.1 and the two runs on a checkout
of the release commit in the same folder.

================================================= ======= ==================
Command                                           Commit  Record
================================================= ======= ==================
``make signoff RECORD=1`` (rel-1.1)               7799203 written
``make signoff``                                  5b19508 compared, 19 of 19
``signoff run signoff/moguer_sce.toml --release`` 5b19508 compared, 19 of 19
================================================= ======= ==================

They gave, in the same order:

::

   SIGNOFF PASS moguer_sce: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

Every own check passed. The committed views in views/ are those of the
release layout, and the sign-off command's rebuilt check proves them
equal to the views that the release run built.

The ``make signoff`` run on the release commit redid every stage from the
floorplan on, because the stage signatures of rel-1.1 had left out the
cell views. It gave the same final DEF. After the release, the layout
stages' signatures take the cell views through the stamp of their
sources, so a second make call on a clean checkout no longer redoes every
stage, and a rebuild with that change gave the same final DEF as the
release.

The table gives the main figures.

============================== ================================================== =======
Figure                         Value                                              Run
============================== ================================================== =======
Setup WNS, func                +66.9 ps SS, +175.8 ps TT, +229.6 ps FF            rel-1.1
Setup WNS, shift               +4.71 ns SS, +5.05 ns TT, +5.26 ns FF              rel-1.1
Hold WNS, func and shift       +32.9 ps SS, +24.8 ps TT, +16.1 ps FF              rel-1.1
Port-register skew, clk        23.6 ps SS (limit 47.2 ps)                         rel-1.1
Clock skew, latency, slew      41.3 ps, 432 ps at SS, 37.5 ps at TT (limit 60)    rel-1.1
Router violations, DRC, LVS    0, 0 markers, pass                                 rel-1.1
IR drop                        1.23 % VDD (8.6 mV), 0.97 % VSS (6.8 mV)           rel-1.1
Power, workload at TT          168.0 mW, 136.2 mW of it in the macros             rel-1.1
Leakage, clock network         3.01 mW, 6.12 mW                                   rel-1.1
Workload energy                10.67 uJ in 63.5 us                                rel-1.1
SLVT share                     5.30 % synthesis, 3.60 % scan, 3.99 % tree,        rel-1.1
                               4.59 % route, 4.25 % final
Cells outside the list         0 on all five netlists                             rel-1.1
Die area, utilization          78,137.5 um², 54.5 % placed                        rel-1.1
Instances                      51,711 synthesized, 63,260 placed cells            rel-1.1
Signal pins                    494 of 494 on the pin plan                         rel-1.1
Coverage                       99.7 % lines, 99.5 % branches                      rel-1.1
Mutants caught                 27 of 30 (all), 19 of 20 (control)                 rel-1.1
Workload                       64,834 slice cycles at 4 multipliers, latency 19   rel-1.1
============================== ================================================== =======

3 Release 1.2
=============

Release 1.2 is commit 06dcfab. It adds the 1.2 GHz speed grade, at
833 ps at SS, built by ``make GRADE=1g2`` in build/1g2. The grade is the
same RTL, outline, macro placement, power grid and pin plan as release
1.1, and its abstract equals release 1.1's views/moguer_sce.lef byte for
byte, so the chip can place either grade in the same place. Its synthesis
is release 1.1's script at 833 ps. The grade changes three layout
settings (flow/grade_1g2.mk): the clock tree is built of SLVT buffers,
every flop stays LVT, and the hold repairs keep 12 ps of margin. Its
sign-off configuration, signoff/moguer_sce_1g2.toml, includes the same
locked limits and tightens clk in func to 0.833 ns. Runs gr-01 and gr-02
closed it.

The release run rel-1.2 ran on a clean checkout of commit f05f5a2. The
release commit differs from it only in files that the build does not
read (runs/signoff.csv, documents, CI and the picture targets) and in how
synthesis names its constraints, which left every stage's signature as
it was. rel-1.2 rebuilt the layout of run gr-02 bit for bit (final DEF
SHA-256 1cde527cea92...), and its rebuilt check found the grade's LEF
equal to views/moguer_sce.lef and its three Liberty views equal to
views/1g2. In a second clean checkout of f05f5a2 the default build
rebuilt release 1.1's final DEF (43e70cec20b7...) and views. The release
commit was then pulled into the checkout of rel-1.2, and no later run
redid a stage. The table gives the five runs.

===================================================== ======= ==================
Command                                               Commit  Record
===================================================== ======= ==================
``make GRADE=1g2 signoff RECORD=1`` (rel-1.2)         f05f5a2 written
``make signoff``                                      06dcfab compared, 19 of 19
``make GRADE=1g2 signoff``                            06dcfab compared, 19 of 19
``signoff run signoff/moguer_sce_1g2.toml --release`` 06dcfab compared, 19 of 19
``signoff run signoff/moguer_sce.toml --release``     06dcfab compared, 19 of 19
===================================================== ======= ==================

They gave, in the same order:

::

   SIGNOFF PASS moguer_sce_1g2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

Every own check passed in each make run. The table gives the main
figures of the grade.

============================== ================================================== =======
Figure                         Value                                              Run
============================== ================================================== =======
Core period                    833 ps at SS in func mode                          rel-1.2
Setup WNS, func                +51.2 ps SS, +116.3 ps TT, +141.4 ps FF            rel-1.2
Setup WNS, shift               +4.21 ns SS, +4.75 ns TT, +5.05 ns FF              rel-1.2
Hold WNS, func                 +35.9 ps SS, +20.5 ps TT, +11.0 ps FF              rel-1.2
Hold WNS, shift                +35.9 ps SS, +21.8 ps TT, +10.8 ps FF              rel-1.2
Port-register skew, clk        26.2 ps at the worst corner (limit 41.7 ps)        rel-1.2
Clock skew, latency, slew      49.4 ps, 384 ps at SS, 39.2 ps at TT (limit 60)    rel-1.2
Router violations, DRC, LVS    0, 0 markers, pass                                 rel-1.2
IR drop                        1.30 % VDD (9.1 mV), 1.04 % VSS (7.3 mV)           rel-1.2
Power, workload at TT          182.3 mW, 144.6 mW of it in the macros             rel-1.2
Leakage, clock network         3.05 mW, 7.20 mW                                   rel-1.2
Workload energy                10.24 uJ in 56.2 us                                rel-1.2
SLVT share                     7.53 % synthesis, 4.65 % scan, 5.53 % tree,        rel-1.2
                               6.32 % route, 5.57 % final
Cells outside the list         0 on all five netlists                             rel-1.2
Die area, utilization          78,137.5 um², 54.8 % placed                        rel-1.2
Instances                      52,037 synthesized, 65,449 placed cells            rel-1.2
Coverage                       99.7 % lines, 99.5 % branches                      rel-1.2
Mutants caught                 27 of 30 (all), 19 of 20 (control)                 rel-1.2
Workload                       64,834 slice cycles at 4 multipliers, latency 19   rel-1.2
============================== ================================================== =======

The grade draws 14.3 mW (8.5 %) more than release 1.1 on the workload
and takes 0.43 uJ less energy for it. No limit applies, and the cost is
stated in the Moguer-SCE integration datasheet, section 7.4.

4 Release 1.3
=============

Release 1.3 is commit 7d6d35b, revision 2 at both grades. Revision 2 is
each released layout with a functional ECO of 17 cells that fixes STATUS
in the first access after an APB reset and the LATENCY count, and sets
ID[7:0] to 0x02 (Moguer-SCE interface, section 9; Moguer-SCE design
review, section 3). ``make ECO=rev2`` and ``make GRADE=1g2 ECO=rev2``
apply it to the layouts that ``make`` and ``make GRADE=1g2`` rebuild, in
build/rev2 and build/1g2/rev2. The released RTL, bench and flow scripts
are unchanged. eco/rev2 holds the RTL and bench patches, which make
applies to a copy in the build folder, and the layout patch. The sign-off
configurations, signoff/moguer_sce_rev2.toml and
signoff/moguer_sce_1g2_rev2.toml, include the same locked limits and hold
the revision to its start with a [frozen] table. Both revisions'
abstracts equal views/moguer_sce.lef, and their Liberty views are
committed in views/rev2 and views/1g2_rev2. Runs r2-01 and r2-02 closed
it.

The release runs rel-1.3 and rel-1.3g ran one after the other on a clean
checkout of commit 0aa91f5, from which the release commit differs only
in files that the build does not read (runs/, documents, pictures and
the comparison target). They rebuilt release 1.1's and the grade's final
DEFs bit for bit (43e70cec20b7... and 1cde527cea92...) and then the
revised layouts of runs r2-01 and r2-02 (a76e490a05f4... and
ecee7ef2359f...). The same checkout was brought to the records commit
c97249a, which adds the revisions' rows of runs/signoff.csv, for two
``make signoff`` runs on the released designs, which rebuilt no layout
stage. It was then brought to the release commit for ``signoff run
--release`` on each of the four configurations, with nothing rebuilt in
between. The table gives the eight runs.

========================================================== ======= ==================
Command                                                    Commit  Record
========================================================== ======= ==================
``make ECO=rev2 signoff RECORD=1`` (rel-1.3)               0aa91f5 written
``make GRADE=1g2 ECO=rev2 signoff RECORD=1`` (rel-1.3g)    0aa91f5 written
``make signoff``                                           c97249a compared, 19 of 19
``make GRADE=1g2 signoff``                                 c97249a compared, 19 of 19
``signoff run signoff/moguer_sce_rev2.toml --release``     7d6d35b compared, 19 of 19
``signoff run signoff/moguer_sce_1g2_rev2.toml --release`` 7d6d35b compared, 19 of 19
``signoff run signoff/moguer_sce.toml --release``          7d6d35b compared, 19 of 19
``signoff run signoff/moguer_sce_1g2.toml --release``      7d6d35b compared, 19 of 19
========================================================== ======= ==================

They gave, in the same order:

::

   SIGNOFF PASS moguer_sce_rev2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS moguer_sce_1g2_rev2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce_rev2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS moguer_sce_1g2_rev2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen, antenna, levels

Every own check passed in each make run. The [frozen] table held the
start's pins, pin order, outline, placement and clock tree with no
change, the two new settle flops excepted as clock sinks. The table gives
the main figures of each revision.

============================== =========================== ===========================
Figure                         Revision 2, 943 ps          Revision 2, 833 ps
                               (rel-1.3)                   (rel-1.3g)
============================== =========================== ===========================
Setup WNS, func                +66.9 ps SS, +175.1 ps TT,  +51.2 ps SS, +117.9 ps TT,
                               +229.6 ps FF                +141.4 ps FF
Setup WNS, shift               +4.71 ns SS, +5.05 ns TT,   +4.21 ns SS, +4.75 ns TT,
                               +5.26 ns FF                 +5.05 ns FF
Hold WNS, func                 +32.9 ps SS, +24.8 ps TT,   +35.9 ps SS, +21.8 ps TT,
                               +16.1 ps FF                 +10.9 ps FF
Hold WNS, shift                +32.9 ps SS, +24.8 ps TT,   +35.9 ps SS, +21.8 ps TT,
                               +16.1 ps FF                 +11.1 ps FF
Port-register skew             23.6 ps                     26.2 ps
Clock skew, latency, slew      41.3 ps, 432 ps at SS,      49.4 ps, 384 ps at SS,
                               37.5 ps at TT               39.2 ps at TT
Router violations, DRC, LVS    0, 0 markers, pass          0, 0 markers, pass
IR drop                        1.23 % VDD, 0.97 % VSS      1.30 % VDD, 1.04 % VSS
Power, workload at TT          167.97 mW, 136.17 mW of it  182.27 mW, 144.59 mW of it
                               in the macros               in the macros
Leakage, clock network         3.010 mW, 6.12 mW           3.054 mW, 7.20 mW
Workload energy                10,672 nJ                   10,237 nJ
SLVT share                     3.75 % synthesis, 4.59 %    5.79 % synthesis, 6.32 %
                               patch, 4.59 % repair,       patch, 6.32 % repair,
                               4.25 % final                5.57 % final
Cells outside the list         0 on all four netlists      0 on all four netlists
Instances                      50,283 synthesized          51,273 synthesized
                               (reference), 63,277 placed  (reference), 65,466 placed
Utilization                    54.5 %                      54.8 %
ECO                            17 cells added, 0 moved,    17 cells added, 0 moved,
                               47 nets rerouted            47 nets rerouted
Abstract                       views/moguer_sce.lef, byte  views/moguer_sce.lef, byte
                               for byte                    for byte
Coverage                       99.7 % lines, 99.5 %        99.7 % lines, 99.5 %
                               branches                    branches
Mutants caught                 27 of 30 (all), 19 of 20    27 of 30 (all), 19 of 20
                               (control)                   (control)
Evaluation latency             20 (measured and register)  20 (measured and register)
Slice cycles                   64,834 at 4 multipliers     64,834 at 4 multipliers
============================== =========================== ===========================

Revision 2's four netlists are its reference synthesis and its three
layout netlists (patch, repair, final). The patch costs 2 uW on the
workload at 943 ps, and release 1.1's layout and figures are unchanged
by it.

5 Release 1.4
=============

Release 1.4 adds the compact derivative, revision 2 laid out anew from
its RTL in a 5:1 outline sized at 60% starting utilization (581.85 x
116.37 um, 13.3% less die area than release 1.1), closed at 943 ps with
every limit of the block and its own die-area goal (Moguer-SCE
specification, section 8). ``make VARIANT=compact`` builds it in
build/compact, from flow/variant_compact.mk, flow/outline_compact.mk and
flow/pin_plan_compact.tcl; signoff/moguer_sce_compact.toml signs it off,
and its views are committed in views/compact. Runs cp-01 to cp-03 closed
it. The release also removes two unused procedures from the ECO script
and moves this history out of the README. The released RTL and bench are
unchanged, and the four earlier configurations rebuild their final DEFs
bit for bit.

The release run rel-1.4c, ``make VARIANT=compact signoff RECORD=1``, ran
on a clean checkout of commit 0964950, from which the release commit
differs only in files that the build does not read (runs/, documents).
It rebuilt cp-03's final DEF bit for bit (5d08dcf0f7fe...) and ended in
"SIGNOFF PASS moguer_sce_compact: 30 passed; not applicable: frozen,
antenna, levels, record", with every own check passing: the list check
on all five netlists, scan shift through 8 chains of 1,267 flops on the
final netlist, reset X on the RTL and the final netlist, the floorplan
check with the compact's targets and the view check (35 of 35 items).
The same checkout then rebuilt the four earlier layouts with ``make gds
handoff``, each to the final DEF of its release: 43e70cec20b7... (make),
a76e490a05f4... (ECO=rev2), 1cde527cea92... (GRADE=1g2) and
ecee7ef2359f... (GRADE=1g2 ECO=rev2).

The table gives the compact's figures from rel-1.4c beside revision 2 at
943 ps from rel-1.3.

============================== =========================== ===========================
Figure                         Revision 2 at 943 ps        Compact
                               (rel-1.3)                   (rel-1.4c)
============================== =========================== ===========================
Die                            625.05 x 125.01 um          581.85 x 116.37 um
Die area                       78,137.5 um²                67,709.9 um²
Setup, func SS, TT, FF         +66.9, +175.1, +229.6 ps    +54.3, +160.6, +211.5 ps
Setup, shift SS                +4.71 ns                    +4.38 ns
Hold, func SS, TT, FF          +32.9, +24.8, +16.1 ps      +39.1, +25.5, +16.1 ps
Port-register skew, clk, SS    23.6 ps                     19.6 ps
Clock skew, latency at SS      41.3 ps, 432 ps             42.5 ps, 461 ps
Clock slew at TT               37.5 ps                     38.7 ps
Power, workload at TT          167.97 mW                   168.84 mW
Static IR drop, VDD, VSS       1.23, 0.97 %                1.23, 0.90 %
SLVT share                     3.75 to 4.59 %              3.75 to 6.27 %
Cells outside the list         0 on all four netlists      0 on all five netlists
Instances                      50,283 synthesized,         50,283 synthesized,
                               63,277 placed               62,181 placed
Utilization                    54.5 %                      63.1 %
Wire length                    940,100 um                  1,026,652 um
Coverage                       99.7 % lines, 99.5 %        99.7 % lines, 99.5 %
                               branches                    branches
Mutants caught                 27 of 30, 19 of 20          27 of 30, 19 of 20
Evaluation latency             20                          20
Slice cycles                   64,834 at 4 multipliers     64,834 at 4 multipliers
============================== =========================== ===========================

The compact's synthesis is revision 2's netlist, bit for bit, and its
mutant survivors are the same four.

The same checkout was then brought to the release commit 1c414aa, which
adds the compact's rows of runs/signoff.csv and the documents, for
``signoff run --release`` on each of the five configurations, one after
the other. The first run of moguer_sce_rev2 failed on files that did not
exist: the checkout had rebuilt the revisions' layouts with ``make
ECO=rev2 gds handoff``, which makes neither the revision's patched
sources nor its reference synthesis, and its hand-off list check of that
netlist had found no file. ``make ECO=rev2 synth`` and ``make GRADE=1g2
ECO=rev2 synth`` made both (netlist e2eedf970372..., as in release 1.3),
the list reports of the two netlists were written again, and the run was
repeated with no layout rebuilt. The first run of moguer_sce_1g2 stopped
when the disk filled; old build folders were removed and the run was
repeated. The table gives the verdict of each
``signoff run signoff/NAME.toml --release``.

=========================== ============================================================
Configuration (NAME)        Verdict
=========================== ============================================================
moguer_sce_compact          SIGNOFF PASS moguer_sce_compact: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_rev2, first run  SIGNOFF FAIL moguer_sce_rev2: 18 passed (missing sources
                            and netlist)
moguer_sce_rev2             SIGNOFF PASS moguer_sce_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce_1g2_rev2         SIGNOFF PASS moguer_sce_1g2_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce                  SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen,
                            antenna, levels
moguer_sce_1g2, first run   No verdict: the disk filled during the run, and drc, power,
                            ir, gatesim, mutants and the timing audits ended in errors
                            (errno 28) before the faults check stopped the run
moguer_sce_1g2              SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen,
                            antenna, levels
=========================== ============================================================

The compact's release run compared its record, 19 of 19 figures within
2 % of runs/signoff.csv. The table of ``make compact-compare``, which
sets the compact beside revision 2 at 943 ps (die and core area,
utilization, wire length, setup and hold by corner and mode, clock skew
and latency, port skew, power, IR drop and SLVT share), was written by
its script from the two release runs' reports and the release
checkout's list reports and finish figures, and is committed in runs/.

6 Release 1.5
=============

Release 1.5 adds the wide-memory derivative, revision 2 with each fold
buffer on four fakeram7_256x256 macros instead of eight fakeram_256x128,
so that the block holds 15 macros instead of 23, laid out anew in the
block's outline with the block's pin plan and grid and closed at 943 ps
with every limit of the block (Moguer-SCE specification, section 9).
``make VARIANT=wide`` builds it in build/wide from revision 2's patched
sources and its own modules in variant/wide, with the settings of
flow/variant_wide.mk; signoff/moguer_sce_wide.toml signs it off, and its
views are committed in views/wide. Run wd-01 closed it. The released
RTL and bench and revision 2's patches are unchanged, and the five
earlier configurations rebuild their final DEFs bit for bit.

The release run rel-1.5w, ``make VARIANT=wide signoff RECORD=1``, ran
on a clean checkout of commit 758e8e1, from which the release commit
differs only in files that neither the build nor the sign-off reads
(runs/, documents, the comparison script and its make target). It
rebuilt wd-01's final DEF bit for bit (80a6e3853362...) and its views,
and ended in "SIGNOFF PASS moguer_sce_wide: 30 passed; not applicable:
frozen, antenna, levels, record", with every own check passing: the list
check on all five netlists (0 outside the list, SLVT 2.88 to 5.66%),
scan shift through 8 chains of 1,298 or 1,299 flops on the final
netlist, reset X on the RTL and the final netlist, the floorplan check
with the derivative's targets, the view check (35 of 35 items) and the
abstract pin comparison with release 1.1's LEF (496 pins, the two
supplies included, and the outline).

The table gives the derivative's figures from rel-1.5w beside revision 2
at 943 ps from its release runs.

============================== =========================== ===========================
Figure                         Revision 2 at 943 ps        Wide
                               (rel-1.3)                   (rel-1.5w)
============================== =========================== ===========================
Die                            625.05 x 125.01 um          625.05 x 125.01 um
Macros                         23                          15
Setup, func SS, TT, FF         +66.9, +175.1, +229.6 ps    +56.2, +171.8, +226.5 ps
Setup, shift SS                +4.71 ns                    +4.30 ns
Hold, func SS, TT, FF          +32.9, +24.8, +16.1 ps      +39.4, +25.1, +16.1 ps
Port-register skew, clk, SS    23.6 ps                     14.9 ps
Clock skew, latency at SS      41.3 ps, 432 ps             26.6 ps, 381 ps
Clock slew at TT               37.5 ps                     36.2 ps
Power, workload at TT          167.97 mW                   121.08 mW
  of it in the macros          136.17 mW                   89.16 mW
Static IR drop, VDD, VSS       1.23, 0.97 %                1.23, 0.89 %
SLVT share                     3.75 to 4.59 %              2.88 to 5.66 %
Cells outside the list         0 on all four netlists      0 on all five netlists
Instances                      50,283 synthesized,         52,513 synthesized,
                               63,277 placed               63,043 placed
Utilization                    54.5 %                      54.4 %
Wire length                    940,100 um                  949,539 um
Evaluation latency             20                          20
Slice cycles                   64,834 at 4 multipliers     64,834 at 4 multipliers
============================== =========================== ===========================

Revision 2's bench passes unchanged on the derivative, and the lockstep
run found every output port equal to revision 2's at every clock edge in
all twelve bench runs on RTL, and in the workload, core_reset, apb_reset
and stalls runs on the final netlist with scan_out left out. The mutant
survivors are revision 2's four.

The table of ``make wide-compare``, runs/wide_compare.rst, sets the
derivative beside revision 2 at 943 ps with every figure by corner and
mode, the macro count and area, clock buffers, vias, the power parts and
the workload energy. It was written by its script from the release
checkout's sign-off reports of moguer_sce_rev2 and moguer_sce_wide
(their ``signoff run --release`` runs), list reports and finish figures.
Its port-register skew is the largest of every mode and corner: 17.5 ps
for the derivative, in scan shift at SS, against 14.9 ps in func at SS.

The same checkout had rebuilt the five earlier configurations with
``make synth gds handoff`` under each one's GRADE, ECO or VARIANT, the
targets that each sign-off reads, revision 2's patched sources and
reference synthesis included. Each final DEF equalled its release's:
43e70cec20b7... (make), a76e490a05f4... (ECO=rev2), 1cde527cea92...
(GRADE=1g2), ecee7ef2359f... (GRADE=1g2 ECO=rev2) and 5d08dcf0f7fe...
(VARIANT=compact). Trial build folders had been removed before, and the
disk kept over 60 GB free. The checkout was then brought to the release
commit d45f6fb, which adds the derivative's rows of runs/signoff.csv and
the documents, for ``signoff run --release`` on each of the six
configurations, one after the other. The table gives each verdict.

=========================== ============================================================
Configuration (NAME)        Verdict of ``signoff run signoff/NAME.toml --release``
=========================== ============================================================
moguer_sce_wide             SIGNOFF PASS moguer_sce_wide: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_rev2             SIGNOFF PASS moguer_sce_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce_compact          SIGNOFF PASS moguer_sce_compact: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_1g2_rev2         SIGNOFF PASS moguer_sce_1g2_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce                  SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen,
                            antenna, levels
moguer_sce_1g2              SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable: frozen,
                            antenna, levels
=========================== ============================================================

The derivative's release run compared its record, 19 of 19 figures within
2 % of runs/signoff.csv.

7 Release 1.6
=============

Release 1.6 adds the low-power derivative, revision 2 with a clock gate
in front of every one of its 23 SRAM macros, laid out anew in the
block's outline with the block's pin plan, grid and macro row and closed
at 943 ps with every limit of the block and its own power goal of at
most 110 mW on the workload at TT (Moguer-SCE specification, section
10). ``make VARIANT=lowpower`` builds it in build/lowpower from revision
2's patched sources and its own modules in variant/lowpower, with the
settings of flow/variant_lowpower.mk; signoff/moguer_sce_lowpower.toml
signs it off, and its views are committed in views/lowpower. Run lp-04
closed it. The released RTL and bench and revision 2's patches are
unchanged, and the six earlier configurations rebuild their final DEFs
bit for bit.

The release run rel-1.6lp, ``make VARIANT=lowpower signoff RECORD=1``,
ran on a clean checkout of commit 226d9ce. It rebuilt lp-04's final DEF
(a9bc12c606fd...) and final netlist (0e0d35df7e8b...) bit for bit and
its views, and ended in "SIGNOFF PASS moguer_sce_lowpower: 30 passed; not applicable:
frozen, antenna, levels, record", with every own check passing:
the list check on all five netlists (0 outside the list, SLVT 2.94 to
4.43%), scan shift through the eight chains of 1,267 flops on the final
netlist, reset X on the RTL and the final netlist with all 24 clock
gates' latches known, the floorplan check with the gates beside their
pins, the view check (35 of 35 items), the abstract pin comparison with
release 1.1's LEF (496 pins, the two supplies included, and the
outline), and the clock slew check at every register, gate and macro
clock pin in both modes at every corner with its test.

The table gives the derivative's figures from rel-1.6lp beside revision
2 at 943 ps from its release runs.

============================== =========================== ===========================
Figure                         Revision 2 at 943 ps        Low-power
                               (rel-1.3)                   (rel-1.6lp)
============================== =========================== ===========================
Die                            625.05 x 125.01 um          625.05 x 125.01 um
Macros                         23                          23, each behind its gate
Setup, func SS, TT, FF         +66.9, +175.1, +229.6 ps    +55.6, +170.7, +226.5 ps
Setup, shift SS                +4.71 ns                    +4.18 ns
Hold, func SS, TT, FF          +32.9, +24.8, +16.1 ps      +41.5, +26.1, +16.0 ps
Worst enable at a gate, SS     --                          +141.8 ps (flow)
Port-register skew, clk, SS    23.6 ps                     20.8 ps
Clock skew, latency at SS      41.3 ps, 432 ps             35.7 ps, 375 ps
Clock slew at TT               37.5 ps                     39.3 ps
Clock slew, every pin, SS      --                          51.5 ps
Power, workload at TT          167.97 mW                   105.11 mW (goal 110)
  of it in the macros          136.17 mW                   73.94 mW
  macro clock in the views     63.94 mW                    1.84 mW
  standard cells               31.80 mW                    31.14 mW
Static IR drop, VDD, VSS       1.23, 0.97 %                1.03, 0.64 %
SLVT share                     3.75 to 4.59 %              2.94 to 4.43 %
Cells outside the list         0 on all four netlists      0 on all five netlists
Instances                      50,283 synthesized,         50,401 synthesized,
                               63,277 placed               61,405 placed
Utilization                    54.5 %                      54.4 %
Wire length                    940,100 um                  933,367 um
Evaluation latency             20                          20
Slice cycles                   64,834 at 4 multipliers     64,834 at 4 multipliers
============================== =========================== ===========================

Revision 2's bench passes unchanged on the derivative, and the lockstep
run found every output port equal to revision 2's at every clock edge in
all twelve bench runs on RTL, on the synthesized netlist and on the
final netlist, with scan_out left out on netlists. The mutant survivors
are three of revision 2's four. The power is an estimate from the
fakeram views, which charge clock energy on every edge; compiled SRAMs
stop their own clocks while deselected, so on real macros the saving is
their deselect clock power (Moguer-SCE integration datasheet, section
11.3).

The table of ``make lowpower-compare``, runs/lowpower_compare.rst, sets
the derivative beside revision 2 at 943 ps with every figure by corner
and mode, the power's parts (the macros' flat, clock, leakage and pin
parts, the gates, and the standard cells' clock network, sequential,
combinational and leakage parts) and the macro clock edges that the
clock energy implies against those that the bench counts: 43,547
against 43,147 in the derivative, 1,510,234 against 1,509,950 in
revision 2. It was written by its script from the release checkout's
sign-off reports of moguer_sce_rev2 and moguer_sce_lowpower (their
``signoff run --release`` runs), list reports and finish figures.

The same checkout had rebuilt the six earlier configurations with
``make synth gds handoff`` under each one's GRADE, ECO or VARIANT, the
targets that each sign-off reads. Each final DEF equalled its release's:
43e70cec20b7... (make), a76e490a05f4... (ECO=rev2), 1cde527cea92...
(GRADE=1g2), ecee7ef2359f... (GRADE=1g2 ECO=rev2), 5d08dcf0f7fe...
(VARIANT=compact) and 80a6e3853362... (VARIANT=wide). Trial build
folders of earlier releases had been removed before, and the disk kept
over 60 GB free. The checkout is then brought to the release commit,
which adds the derivative's rows of runs/signoff.csv and the documents,
for ``signoff run --release`` on each of the seven configurations, one
after the other. The table gives each verdict.

=========================== ============================================================
Configuration (NAME)        Verdict of ``signoff run signoff/NAME.toml --release``
=========================== ============================================================
moguer_sce_lowpower         SIGNOFF PASS moguer_sce_lowpower: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_rev2             SIGNOFF PASS moguer_sce_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce_wide             SIGNOFF PASS moguer_sce_wide: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_compact          SIGNOFF PASS moguer_sce_compact: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_1g2_rev2         SIGNOFF PASS moguer_sce_1g2_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce                  SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen,
                            antenna, levels
moguer_sce_1g2              SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable:
                            frozen, antenna, levels
=========================== ============================================================

The derivative's release run compared its record, 19 of 19 figures within
2 % of runs/signoff.csv.

8 Release 1.7
=============

Release 1.7 is revision 3 of all five current configurations: revision
2 at 943 ps and at 833 ps and the compact, wide-memory and low-power
derivatives. Revision 3 serves a command or snapshot read set up in the
first pclk cycle after rst_n alone rises, which every earlier
configuration could refuse with CORE_RESET, and sets ID[7:0] to 0x03
(Moguer-SCE interface, sections 8 and 9). eco/rev3 holds its RTL and
bench patches, applied after revision 2's, and one layout patch, which
``make ECO=rev3`` applies to revision 2's finished layout of the grade
and ``make VARIANT=NAME ECO=rev3`` to the derivative's. Each gets its own
sign-off configuration (signoff/moguer_sce_rev3.toml,
moguer_sce_1g2_rev3.toml and moguer_sce_NAME_rev3.toml) with the locked
limits of its start, a [frozen] table against its start and goals on the
patch's size, and its timing views in views/rev3, views/1g2_rev3 and
views/NAME_rev3. The released RTL and bench, eco/rev2 and the earlier
configurations are unchanged, and the seven earlier configurations
rebuilt their final DEFs bit for bit: 43e70cec20b7... (make),
a76e490a05f4... (ECO=rev2), 1cde527cea92... (GRADE=1g2),
ecee7ef2359f... (GRADE=1g2 ECO=rev2), 5d08dcf0f7fe... (VARIANT=compact),
80a6e3853362... (VARIANT=wide) and a9bc12c606fd... (VARIANT=lowpower).

The records of revision 3 were written by ``make ... ECO=rev3 signoff
RECORD=1`` in the working checkout, whose build/ started empty, built by
make from the commits of revision 3's sources, patch, configurations and
views (runs r3-01 to r3-05, Moguer-SCE runs). They were not made on a
separate clean checkout.

Each configuration's sign-off ended in SIGNOFF PASS with 31 checks
passed (not applicable: antenna, levels, record), and every own check
passed: the list check on its four netlists (0 outside the list), scan
shift through the eight chains of the final netlist, reset X on the RTL
and the final netlist, the floorplan check, the view check (35 of 35
items), the abstract pin comparison with its start's abstract, and on
the low-power derivative the clock slew check at every corner (worst
51.5 ps at SS, at the datapath gate). The table gives their figures.

========================== ================= ================= ================= ================= =================
Figure                     Rev. 3, 943       Rev. 3, 833       Compact           Wide              Low-power
                           (r3-01)           (r3-02)           (r3-03)           (r3-04)           (r3-05)
========================== ================= ================= ================= ================= =================
Setup, func SS             +66.9 ps          +51.2 ps          +54.3 ps          +56.2 ps          +55.6 ps
Setup, func TT, FF         +175.1, +229.6 ps +117.8, +142.8 ps +160.6, +211.5 ps +172.3, +226.3 ps +170.7, +226.5 ps
Hold, func SS, TT          +32.9, +20.3 ps   +35.8, +21.2 ps   +39.1, +25.5 ps   +39.4, +25.1 ps   +41.5, +26.1 ps
Hold, func FF              +11.9 ps          +12.4 ps          +15.2 ps          +16.1 ps          +16.0 ps
Shift: setup SS, hold FF   +4.71 ns,         +4.21 ns,         +4.38 ns,         +4.30 ns,         +4.18 ns,
                           +11.9 ps          +10.9 ps          +10.4 ps          +13.3 ps          +14.7 ps
Port-register skew, clk    23.6 ps           26.1 ps           23.0 ps           17.5 ps           20.8 ps
Power, workload at TT      167.98 mW         182.27 mW         168.84 mW         121.08 mW         105.11 mW
Static IR drop             1.23 % VDD,       1.30 % VDD,       1.23 % VDD,       1.23 % VDD,       1.03 % VDD,
                           0.97 % VSS        1.04 % VSS        0.90 % VSS        0.89 % VSS        0.64 % VSS
SLVT share                 3.98 to 4.59 %    5.57 to 9.08 %    3.98 to 6.27 %    3.23 to 3.71 %    3.65 to 4.42 %
Synthesized, placed        50,431, 63,298    52,160, 65,486    50,431, 62,209    51,339, 63,071    50,485, 61,434
Cells added, moved         21, 0             20, 0             28, 0             28, 0             29, 0
Nets rerouted              44                44                64                65                66
========================== ================= ================= ================= ================= =================

The mutant survivors are revision 2's four in every configuration, with
the handshake's at line 250 of its patched RTL. Equivalence proved each
final netlist equal to its revision 3 RTL.

``signoff run --release`` then ran at the release commit eacb060, in a
checkout of that commit whose build/ is the same build, one
configuration after the other. The table gives the verdict of each of
the twelve.

=========================== ============================================================
Configuration (NAME)        Verdict of ``signoff run signoff/NAME.toml --release``
=========================== ============================================================
moguer_sce_rev3             SIGNOFF PASS moguer_sce_rev3: 32 passed; not applicable:
                            antenna, levels
moguer_sce_1g2_rev3         SIGNOFF PASS moguer_sce_1g2_rev3: 32 passed; not applicable:
                            antenna, levels
moguer_sce_compact_rev3     SIGNOFF PASS moguer_sce_compact_rev3: 32 passed; not
                            applicable: antenna, levels
moguer_sce_wide_rev3        SIGNOFF PASS moguer_sce_wide_rev3: 32 passed; not
                            applicable: antenna, levels
moguer_sce_lowpower_rev3    SIGNOFF PASS moguer_sce_lowpower_rev3: 32 passed; not
                            applicable: antenna, levels
moguer_sce_rev2             SIGNOFF PASS moguer_sce_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce_1g2_rev2         SIGNOFF PASS moguer_sce_1g2_rev2: 32 passed; not applicable:
                            antenna, levels
moguer_sce_compact          SIGNOFF PASS moguer_sce_compact: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_wide             SIGNOFF PASS moguer_sce_wide: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce_lowpower         SIGNOFF PASS moguer_sce_lowpower: 31 passed; not applicable:
                            frozen, antenna, levels
moguer_sce                  SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen,
                            antenna, levels
moguer_sce_1g2              SIGNOFF PASS moguer_sce_1g2: 31 passed; not applicable:
                            frozen, antenna, levels
=========================== ============================================================

The first release run of moguer_sce_rev2 there failed (25 passed;
failed: gatesim, size, equiv, drc, lvs, rebuilt, record), because the
build held that configuration's final DEF but not the synthesized
netlist, GDS and views that the run reads. ``make ECO=rev2 synth gds
handoff``, and the same for the six other earlier configurations, made
them from the release commit, each final DEF unchanged (SHA-256
a76e490a05f4, ecee7ef2359f, 5d08dcf0f7fe, 80a6e3853362, a9bc12c606fd,
43e70cec20b7, 1cde527cea92, first twelve digits). The table gives the
run after that.
