.. ----------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1: the release run
.. ----------------------------------------------------------------------------

=================================
Run rel-1.1: release 1.1
=================================

``make signoff RECORD=1`` ran on a clean checkout of commit 7799203, with
build/ empty: view generation, synthesis, every layout stage with the ECO,
GDS, the hand-off views, the sign-off command with ``--record`` and the
project's own checks. It took 51 minutes on this machine. The
synthesized netlist, the final DEF, the LEF and the three Liberty views
came out with the same SHA-256 as those of run so-03 (final DEF
43e70cec20b7...), so the layout of rel-1.1 is that of so-03 bit for bit,
and every layout figure below equals so-03's (runs/pins_01.rst).

The commit that adds runs/signoff.csv (written by this run through
``--record``) and the release documents changes no file that the build
reads. It is release 1.1, and the release bars were then
applied to it with ``signoff run signoff/moguer_sce.toml --release``
(section 3).

1 Verdict
=========

The sign-off command's summary of rel-1.1:

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  crossings    13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moguer_sce: 30 passed; not applicable: frozen, antenna, levels, record

The 30 passing checks are lock, rebuilt, size, structure, placement,
design, bench, grid, coverage, crossings, macros, equiv, rtl, electrical,
parasitics, slack, corners, lvs, power, routing, gatesim, mutants, ir,
clocks, constrained, exceptions, sdc, drc, goals and faults. Every own
check of ``make signoff`` passed and make exited 0: the approved-list
check on the five netlists, the scan shift through all eight chains and
the reset X check on the final netlist (the reset check on the RTL too),
the floorplan check on the final layout with every pin on the plan
(``floorplan check: pin_plan ok``) and the view read-back (0 of 35 items
failed).

2 Figures
=========

The table gives the release figures.

============================== ==================================================
Figure                         Value
============================== ==================================================
Setup WNS, func                +66.9 ps SS, +175.8 ps TT, +229.6 ps FF
Setup WNS, shift               +4.71 ns SS, +5.05 ns TT, +5.26 ns FF
TNS, setup and hold            0 in every mode and corner
Hold WNS, func and shift       +32.9 ps SS, +24.8 ps TT, +16.1 ps FF
Port-register skew, clk        23.6 ps SS, 18.4 ps TT, 19.1 ps FF (limit 47.2 ps)
Port-register skew, pclk       1.6 ps SS, 1.2 ps TT, 1.1 ps FF
Clock skew, latency, slew      41.3 ps, 432 ps at SS, 37.5 ps at TT (limit 60)
Router violations, DRC         0, 0 markers (96,724 stock markers not judged)
LVS                            pass
IR drop                        1.23 % VDD (8.6 mV), 0.97 % VSS (6.8 mV)
Power, workload at TT          168.0 mW, 136.2 mW of it in the macros
SLVT share                     5.30 % synthesis, 3.60 % scan, 3.99 % tree,
                               4.59 % route, 4.25 % final
Cells outside the list         0 on all five netlists
Die area, utilization          78,137.5 um² (625.05 x 125.01 um), 54.5 % placed
Instances                      51,711 synthesized, 63,260 placed cells
Signal pins                    494 on the pin plan (floorplan check, pin_plan)
Abstract                       29 VDD and 29 VSS M9 shapes open from above,
                               M1 to M8 obstructed (view check, 35 of 35)
Coverage                       99.7 % lines, 99.5 % branches
Mutants                        27 of 30 (all), 19 of 20 (control)
Workload                       64,834 slice cycles at 4 multipliers, latency 19
============================== ==================================================

3 Runs on the release commit
============================

The release commit 5b19508 was checked out in the same
folder. ``make signoff`` there ran every stage from the floorplan on
again, although no input had changed: on the clean checkout make had
found build/kit empty when it started, so the stages' signatures of
rel-1.1 left out the cell views, and the second call saw them as new
inputs. The rerun gave the same final DEF (SHA-256 43e70cec20b7...) and
views. The stage signatures now take the views through the stamp of their
sources, which exists before any stage runs. The two runs on the release
commit gave:

::

   make signoff
   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   (make exit 0: every own check passed)

   signoff run signoff/moguer_sce.toml --release
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's figures with runs/signoff.csv and
found all 19 within their bounds. The release figures equal those of
section 2 in every digit that the README gives. The four mutation
survivors are those of the README and were again the only ones. The
``make signoff`` run took 45 minutes with the flow rerun, and the release
run 36.
