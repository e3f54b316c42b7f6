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
reads. It is release 1.0, and the release bars were then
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

3 Runs on the release commit
============================

The release commit ce1d15c was checked out in the same
folder. An earlier start there had been stopped while make rewrote a
stage signature, so the stages from the floorplan on ran again; they gave
the same final DEF (SHA-256 43b3272485b3...) and views as rel-1. Two
runs followed, each passing:

::

   make signoff
   PASS  rebuilt      4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels
   (make exit 0: every own check passed)

   signoff run signoff/moguer_sce.toml --release
   SIGNOFF PASS moguer_sce: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's figures with runs/signoff.csv and
found all 19 within their bounds. The release run's figures equal those
of section 2 in every digit that the README gives, which was compared
before the tag was set. The four mutation survivors are those of the
README and were again the only ones.

4 Views read back
=================

``make check-views`` read the hand-off views of the release layout as the
chip reads them, and passed 33 of 33 items. It read:

- the LEF: SIZE 625.05 x 125.01 um equal to the outline, 494 signal pins
  on the edges that the interface gives them (261 north, 130 south, 103
  west, none east), all on M4 to M7 and none on M8 or M9, and VDD and VSS
  on M9 only (29 shapes each);
- the netlist and the LEF against each other, every port with a pin of
  its direction;
- the hand-off SDC against constraints/func.sdc, 2 clocks and 490 port
  budgets alike;
- each Liberty view (SS, TT, FF): a pin for every port, setup, hold or
  clock-to-output arcs for 316 budgeted inputs and 174 outputs, and the
  arcs against the budgets counted from sign-off's mean clock arrival.

The least margins were:

====== ============= ============ ============== =============
Corner Input setup   Input hold   Output setup   Output hold
====== ============= ============ ============== =============
SS     +72.0 ps      +114.0 ps    +177.7 ps      +128.2 ps
TT     +184.3 ps     +73.5 ps     +265.4 ps      +83.7 ps
FF     +237.5 ps     +45.1 ps     +315.3 ps      +58.5 ps
====== ============= ============ ============== =============

The check does not read the signoff command's SDC helper that
constraints/func.sdc sources, and it judges arcs at ideal clock and data
edges. Nineteen unread inputs have no arc, and eight scan ports whose
chains start or end in the APB domain are timed to pclk as crossings.
