.. ----------------------------------------------------------------------------
.. grade_01.rst  Runs gr-01 and gr-02: the 1.2 GHz grade at 833 ps
.. ----------------------------------------------------------------------------

=================================================
Runs gr-01 and gr-02: the 1.2 GHz grade at 833 ps
=================================================

The 1.2 GHz speed grade is release 1.1's design, RTL frozen at b36d03d,
with release 1.1's outline, macro placement, power grid and pin plan,
closed at a core period of 833 ps at SS in func mode. Port budgets,
uncertainty (28 ps setup, 8 ps hold), derates and the shift and APB
clocks are those of release 1.1. Slacks below are at SS in func mode and
on the sign-off extraction (the finish stage's timing of the ECO's
parasitics) unless a row says otherwise; hold is at FF.

1 Synthesis at the grade's clock
================================

``make GRADE=1g2 synth`` synthesizes with the grade's constraints and
nothing else changed (build/1g2/synth/synth.log)::

   Note: [FLOW-040] 52060 cells, 10134 of them registers, area 38221.6; the clock of 833 ps
         is met with 101 ps to spare, by an estimate of the layout

Release 1.1's netlist at 943 ps has 51,734 cells and 38,177.2 um2 of cell
area, with 127 ps to spare by the same estimate. The grade's netlist has
326 more cells (+0.6 %), 0.1 % more area, and 3,919 SLVT cells (7.53 %)
against 2,739 (5.30 %). The latest path of the estimate is the weight
value's modular subtraction (u_fold_unit.word_value to
difference_value), as at 943 ps.

At placement, with ideal clocks, the repair of the detailed-placement
stage reached +38.9 ps on the grade's netlist, against +37.7 ps for
release 1.1 at 943 ps, with 40,491 um2 of placed design against 40,468:
the repair stops once its margin is met, so placement showed no class of
path out of reach, and the tree stage was the first to judge.

2 Run gr-01: the grade's netlist through release 1.1's flow
===========================================================

gr-01 took the grade's netlist through the layout stages with release
1.1's settings and the grade's constraints. The stages read:

============================ ======= ====== ========= ======== ======= ===========
Stage                        Setup   Hold   Latency   Skew     Cells   Clock bufs
============================ ======= ====== ========= ======== ======= ===========
Clock tree, before repair    -29.4   -52.8  360.8     63.5     59,784  414
Clock tree                   +10.0   +15.0  360.8     63.3     62,017  414
Global route, before repair  -69.2   -0.8   415.0     40.1     62,017  414
Global route                 +17.1   +14.9  423.0     26.5     63,801  414
Detailed route (router's)    +16.6   +14.4  380.5     46.1     64,293  414
ECO, before (sign-off's)     +8.3    +9.1   392.5     45.6     64,293  414
ECO                          +47.4   +16.1  392.5     45.7     64,391  414
Finish                       +46.2   +16.1  392.5     45.7     64,391  414
============================ ======= ====== ========= ======== ======= ===========

Latency is the least insertion delay of clk's registers at SS, and skew
the spread of clk's register arrivals at SS, both in ps from the stage's
figures.

A sign-off run of the timing and electrical checks on the finished
layout (``--only``, with the release 1.1 configuration's constraints, so
at 943 ps) failed electrical::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pk_data[84]

The port buffer of pk_data[84] became an inverter in the placement
repair (rebuffer14103), and the tree stage's repair then rebuilt that
inverter and the AND gate behind it into one AND2 on the port. gr-01 was
not taken further.

Its worst paths were the transcript ports. The classes of late paths
(``make path-classes``, build/1g2 for gr-02 and the same report on
gr-01's layout) read, against release 1.1 at 943 ps:

====================== ================ ============= =============
Class                  rel-1.1, 943 ps  gr-01, 833 ps gr-02, 833 ps
====================== ================ ============= =============
tr_out_ready to head   +110.4           +49.5         +51.2
tr_out_ready to stall  +78.5            +46.2         +49.8
tr_in_data to beat     +136.5           +46.4         +53.0
tr_out_data out        +124.8           +49.7         +77.7
burst_slot to issue    +118.8           +170.0        +95.1
weight difference      +82.4            +53.3         +63.6
multiplier level 5     +80.3            +50.6         +62.1
SRAM reads             +129.2           +63.1         +81.8
any path               +67.0            +46.2         +49.8
====================== ================ ============= =============

The heads are the 128 tr_out_data flops that tr_out_ready enables, the
stall is u_sequencer's state and counting flops, and the beat is
u_transcript.challenge_beat. At 943 ps the worst path of any class was
u_weight_gen.active to u_fold_unit.issue_a (+67.0 ps).

The transcript paths were read one by one on gr-01's tree stage and on
release 1.1's layout at 833 ps:

- A port's budget counts from the mean clock arrival, which sign-off and
  the flow take at a reference register (at_mean_arrival). The path to
  that register and the path to the port's own register share only the
  root, so the 5 % late and early derates cost each port path about a
  tenth of the tree's latency: on tr_out_data[14] the launch register
  read 467.6 ps late and the reference 407.9 ps early, 31.8 ps of
  derate with 11.9 ps of it given back as common path.
- The transcript's output flops were RVT scan flops (SDFHx2_ASAP7_75t_R):
  clock to QN took 159.7 ps into 13.6 fF. Synthesis maps every flop to
  LVT, and the timed global placement turned 9,130 of 10,134 into RVT
  where slack allowed at 943 ps. Every register path also pays RVT's
  longer setup time (39.2 ps on u_sequencer.counting, an SDFHx2 R).
- Hold buffers stand in the transcript inputs' setup paths, up to four
  (134 ps at SS) on tr_in_data[96], since the port's hold counts from the
  same unshared derates at FF.

3 Run gr-02: SLVT tree, LVT flops, 12 ps hold margins
======================================================

gr-02 put all three fixes into one run (flow/grade_1g2.mk):

- The tree is built of SLVT buffers (CTS_BUFFERS, CTS_ROOT_BUFFER), which
  cut the latency and with it the derate that each port path pays.
- The layout steps may not choose RVT scan flops (DONT_USE_CELLS =
  SDFH*_ASAP7_75t_R), so every flop stays LVT.
- The hold margins of the tree, global-route and ECO stages are 12 ps in
  place of 15 and 16: the grade's target is +5 ps at sign-off, and new
  wires read up to 4 ps worse once routed.

============================ ======= ====== ========= ======== ======= ===========
Stage                        Setup   Hold   Latency   Skew     Cells   Clock bufs
============================ ======= ====== ========= ======== ======= ===========
Clock tree, before repair    +9.4    -60.2  330.2     52.6     59,727  373
Clock tree                   +21.1   +12.0  330.2     52.6     62,850  373
Global route, before repair  -45.2   -0.2   382.6     39.6     62,850  373
Global route                 +38.8   +12.0  402.3     32.7     64,382  373
Detailed route (router's)    +31.2   +13.3  351.1     63.0     65,446  373
ECO, before (sign-off's)     +39.5   +8.2   360.4     49.4     65,446  373
ECO                          +50.8   +12.2  360.4     49.4     65,449  373
Finish                       +49.8   +12.2  360.4     49.4     65,449  373
============================ ======= ====== ========= ======== ======= ===========

Every class gained but the burst slot's operand select, which stays the
fourth from last at +95.1 ps. The transcript's output flops gained most
(+28.0 ps), from the LVT flop's clock to output; the input paths gained
2 to 7 ps. The ECO's clock balance found no subtree early by more than
its 15 ps limit, so the skew of 49.4 ps at SS stands as the tree left it.
The port-register skew of clk is 23.7 ps at SS, 16.1 at FF and 15.1 at
TT, within the grade's 41.7 ps (5 % of 833 ps).

A sign-off run of the timing, electrical, SDC, constraint, power and IR
checks on gr-02's finished layout (``--only``, the grade's configuration)
read setup +51.2 ps at SS, +116.3 ps at TT and +141.4 ps at FF in func
mode, and hold +11.0 ps at FF (func) and +10.8 ps (shift); the slack and
electrical checks passed.

gr-02 met 833 ps with every class at +49.8 ps or more, so no third
attempt was needed, and it became the grade's layout. The flow reached
it at 8 threads; the grade's release run rebuilt it from a clean
checkout (runs/release_1_2.rst).

4 Not done
==========

- The weight-difference subtraction and the multiplier's fifth level,
  which only the RTL could move, met at +63.6 and +62.1 ps, so neither
  needed an RTL change.
- Useful skew and register cloning were not tried: the transcript paths
  bind from both sides of their flops (tr_out_ready into the head flops,
  the head flops out to tr_out_data), and cloned registers break the
  register-by-register equivalence of the frozen RTL.
- gr-01 was not rebuilt with its port buffer kept; its setup was 3.6 ps
  below gr-02's.
