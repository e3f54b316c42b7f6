.. ----------------------------------------------------------------------------
.. release_1.rst  Release 1.0: the release run
.. ----------------------------------------------------------------------------

=================================
Run rel-1: release 1.0
=================================

``make signoff RECORD=1`` ran on a clean checkout of commit a1ac702, with
build/ empty: view generation, synthesis, every layout stage with the ECO,
GDS, the hand-off views, the sign-off command with ``--record`` and the
project's own checks. It took 47 minutes on this machine, 19 of them in
the flow and views and 28 in the sign-off command. The synthesized
netlist, the final DEF and the four committed views came out with the same
SHA-256 as those of run so-02, so the layout of rel-1 is that of so-02
bit for bit, and every figure below equals so-02's.

The commit that adds runs/signoff.csv (written by this run through
``--record``) and the release documents changes no file that the build
reads. It is release 1.0, tagged v1.0, and the release bars were then
applied to it with ``signoff run signoff/moguer_sce.toml --release``
(section 3).

1 Verdict
=========

The sign-off command's summary of rel-1:

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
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
check of ``make signoff`` passed: the approved-list check on the five
netlists, the scan shift through all eight chains and the reset X check
on the final netlist (the reset check on the RTL too), the floorplan check
on the final layout and the view read-back (0 of 33 items failed).

2 Figures
=========

The table gives the release figures.

============================== ==================================================
Figure                         Value
============================== ==================================================
Setup WNS, func                +52.9 ps SS, +169.7 ps TT, +223.8 ps FF
Setup WNS, shift               +4.19 ns SS, +4.72 ns TT, +5.02 ns FF
TNS, setup and hold            0 in every mode and corner
Hold WNS, func and shift       +37.3 ps SS, +25.2 ps TT, +16.0 ps FF
Port-register skew, clk        20.3 ps SS, 9.6 ps TT, 10.0 ps FF (limit 47.2 ps)
Port-register skew, pclk       5.9 ps SS, 4.4 ps TT, 3.4 ps FF
Clock skew, latency, slew      42.4 ps, 436 ps at SS, 39.3 ps at TT (limit 60)
Router violations, DRC         0, 0 markers (94,684 stock markers not judged)
LVS                            pass
IR drop                        1.23 % VDD (8.6 mV), 0.89 % VSS (6.2 mV)
Power, workload at TT          167.8 mW, 136.2 mW of it in the macros
SLVT share                     5.30 % synthesis, 4.02 % scan, 3.55 % tree,
                               3.89 % route, 3.46 % final
Cells outside the list         0 on all five netlists
Die area, utilization          78,137.5 um² (625.05 x 125.01 um), 54.6 % placed
Instances                      51,711 synthesized, 63,474 placed cells
Coverage                       99.7 % lines, 99.5 % branches
Mutants                        27 of 30 (all), 19 of 20 (control)
Workload                       64,834 slice cycles at 4 multipliers, latency 19
============================== ==================================================

3 Release bars
==============

The release run on the release commit is recorded here when it has run.
