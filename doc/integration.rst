.. ----------------------------------------------------------------------------
.. integration.rst  Moguer-SCE datasheet for chip integration
.. ----------------------------------------------------------------------------

=====================================
Moguer-SCE integration datasheet
=====================================

Moguer-SCE is delivered as a hard block on ASAP7. The chip places 32
copies in a strip, each between its trace DMA on the south edge and its
transcript hash unit on the north edge. The hand-off views are the GDS,
the LEF abstract, one Liberty view for each of SS, TT and FF, the
netlist, the SPEF and one SDC for each of mission and shift mode, all
written by ``make handoff`` from the routed layout, together with the
approved-list report of each of the flow's five netlists. The LEF and the
three Liberty views of the release layout are also committed in the
views/ folder of the repository.

Every measured figure below names the run that gave it. The current
figures come from run rel-1.1, the release run of release 1.1: ``make
signoff RECORD=1`` on a clean checkout, which rebuilt the layout of run
so-03 bit for bit (Moguer-SCE runs, run rel-1.1). Within rel-1.1,
"sign-off" is the sign-off command's report, "flow" the layout flow's
finish report, "views" the hand-off views, "list check" the approved-list
reports, "scan check" the scan shift simulation of the final netlist and
"view check" ``make check-views`` on the views. A later run replaces the
figures row by row. Requirements that come from the specification carry
no run. Sections 1 to 6 describe release 1.1 at 943 ps; section 7
describes the 1.2 GHz speed grade, which shares its abstract, and
section 8 revision 2 (release 1.3) of both, section 9 the compact
derivative (release 1.4), section 10 the wide-memory derivative (release
1.5), section 11 the low-power derivative (release 1.6) and section 12
revision 3 (release 1.7) of all five.

1 Placement
===========

1.1 Outline and orientation
---------------------------

The block is placed in orientation R0, with its north edge towards the
hash unit and the south edge, along which the 23 SRAM macros stand,
towards the trace DMA. The abstract gives no SYMMETRY, and a mirrored
copy would put the west pins on the east edge and shift its supply
straps, so every copy is placed unmirrored. The table gives the outline.

=============================== ================================ ================
Figure                          Value                            Run
=============================== ================================ ================
Die, LEF SIZE                   625.05 x 125.01 um               rel-1.1 views
Die area                        78,137.5 um²                     rel-1.1 sign-off
Core                            620.73 x 120.69 um               rel-1.1 sign-off
Core margin                     2.16 um on every side            rel-1.1 sign-off
Placed cells, utilization       63,260, 54.5 %                   rel-1.1 sign-off
=============================== ================================ ================

1.2 Pins
--------

Signal pins stand on three edges and the east edge has none. Their
positions are fixed from release 1.1 on: the floorplan places every pin
at a planned position (Moguer-SCE specification, section 6), and a
rebuild from another netlist gives the same pins, so the DMA and the hash
unit can be laid out against them in parallel with the block. The LEF
abstract remains the reference for every position. The table gives the
plan. Positions are pin centres from the die's lower left corner, along x
on the north and south edges and along y on the west edge, and rise with
the order given.

======== ====== ===== =========== ========== ===================================================
Bus      Edge   Layer First (um)  Pitch (um) Order
======== ====== ===== =========== ========== ===================================================
tr_in    North  M5    275.196     0.384      tr_in_data[0] to [127], tr_in_valid, tr_in_ready
tr_out   North  M5    370.044     0.384      tr_out_data[0] to [63], tr_out_valid, tr_out_ready,
                                             tr_out_last, tr_out_data[64] to [127]
pk_low   South  M5    233.580     0.480      pk_data[0] to [63]
pk_high  South  M5    278.604     0.480      pk_data[64] to [127], pk_valid, pk_ready
apb_in   West   M4    89.772      0.288      apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to
                                             [11], apb_pwdata[0] to [31]
clocks   West   M4    103.596     0.576      presetn, pclk, clk, rst_n
apb_out  West   M4    105.900     0.288      apb_pready, apb_pslverr, apb_prdata[0] to [31]
scan     West   M4    115.980     0.288      scan_en, scan_mode, scan_in[0] to [7], scan_out[0]
                                             to [7]
======== ====== ===== =========== ========== ===================================================

Each pin is one rectangle that touches its edge, centred on a routing
track of its layer: 0.024 x 0.084 um on M5 (north and south) and 0.084 x
0.024 um on M4 (west). So, for example, pk_ready stands at x = 278.604 +
65 x 0.480 = 309.804 um and clk at y = 103.596 + 2 x 0.576 = 104.748 um.
The four bit-31 lanes of pk_data and of tr_in_data, which the block
ignores, keep their places in the order.

1.3 Keep-out
------------

The abstract obstructs the whole outline on M1 to M8, and on M9 all of
it but the block's supply pins, which are open from above (section 4.1).
The top therefore routes nothing across the block. The block's own signal
wiring stays on M2 to M7 (rel-1.1 sign-off).

The north and south edges abut the hash unit and the DMA, whose pins meet
the block's pins at the shared edge. The west edge needs a routing channel
between each copy and its western neighbour, for the wires of the 103 west
pins, which are all on M4. Taken north and south on M5 and M7, at track
pitches of 0.048 and 0.064 um, they need a channel at least 3.3 um wide
(52 tracks of M7) before the spacing that the chip's router adds. The
block's supply pins repeat every 21.6 um (section 4.1), so a copy pitch
that is a multiple of 21.6 um lets one set of chip straps land on every
copy.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

clk runs at 943 ps and pclk at 5.0 ns, asynchronous to each other, with
28 ps of setup and 8 ps of hold uncertainty (Moguer-SCE specification,
section 5.1). The port budgets of section 3 count from the mean clock
arrival at the block's registers, so the registers at the far end of the
pk, tr and APB paths must see their clock edge that long after the edge at
the block's clock pin. The table gives the insertion
delay at each corner. The mean is sign-off's and the register range the
flow's. The Liberty's clock tree path spans every clock pin inside the
block, the SRAM macros' included, at a clock transition of 0 ps.

====== ================ ================ ================= ================ ================ ================= =============================
Corner clk mean (ps)    clk registers    clk Liberty tree  pclk mean (ps)   pclk registers   pclk Liberty tree Run
                                         path              path
====== ================ ================ ================= ================ ================ ================= =============================
SS     432.0            408.6–449.8      383.5–444.7       151.3            149.7–158.2      131.3–146.0       rel-1.1 sign-off, flow, views
TT     324.6            306.4–343.8      289.8–336.4       110.3            109.1–115.3      96.8–107.2        rel-1.1 sign-off, flow, views
FF     263.6            246.8–283.6      234.8–279.2       87.0             86.0–90.7        77.2–85.2         rel-1.1 sign-off, flow, views
====== ================ ================ ================= ================ ================ ================= =============================

The routed repair of the ECO stage times the same open extraction that
sign-off uses, and the clock tree was balanced on it in that stage. The
flow's mean arrivals therefore agree with sign-off's within 0.1 ps at
every corner and for both clocks (rel-1.1 flow, sign-off).

The block's constraints drive every input, clk included, from a BUFx2
cell, and the hand-off SDC and Liberty views are written without it. The
top counts its own clock driver.

The port-register skew is the largest distance of a register on a port
path from the mean arrival. The table gives it at each corner against
the limit of 5 % of the period.

====== ============ ============ ========== ================
Corner clk (ps)     pclk (ps)    Limit (ps) Run
====== ============ ============ ========== ================
SS     23.6         1.6          47.2       rel-1.1 sign-off
TT     18.4         1.2          47.2       rel-1.1 sign-off
FF     19.1         1.1          47.2       rel-1.1 sign-off
====== ============ ============ ========== ================

2.2 Resets
----------

Every flop resets synchronously, so both clocks must run while a reset is
low. rst_n and presetn are asynchronous at their pins and each is
synchronized in its own domain (Moguer-SCE interface, section 8). The
table gives the minimum low time of each.

======== ========== ============== =========================================================
Reset    Domain     Minimum low    Covers
======== ========== ============== =========================================================
rst_n    clk        30 ns          Three clk edges of its own synchronizer, three pclk edges
                                   for the APB side to see it
presetn  pclk       30 ns          Three pclk edges of its own synchronizer, three clk edges
                                   for the core to see it
======== ========== ============== =========================================================

Either reset may be asserted alone, at any time, and they need no order.
At power-up both are held low together for at least 30 ns with both
clocks running, and may then be released in either order. An APB access
in the first cycle after a reset ends is served once the synchronizer has
released its domain. A command or snapshot read set up in the first pclk
cycle after rst_n alone rises is served in revision 3, which holds it for
up to three pclk periods until the APB domain's copy of the core reset
clears. Revision 2 and releases 1.1 and 1.2 can refuse it with
CORE_RESET (Moguer-SCE interface, sections 8 and 9).

2.3 Modes
---------

scan_mode is static and scan_en is held low in mission mode. The table
gives the values of each mode (Moguer-SCE specification, section 5.4).

======== ========== ============================ ========================= =============
Mode     scan_mode  scan_en                      pclk                      clk
======== ========== ============================ ========================= =============
Mission  0          0                            5.0 ns                    943 ps
Shift    1          1, timed as an input         Held low, unused          10 ns
Capture  1          0, timed as an input         Held low, unused          10 ns
======== ========== ============================ ========================= =============

In scan mode the APB domain takes clk through the block's clock mux, so
all eight chains run on clk.

3 Timing
========

3.1 Port budgets
----------------

The block signs off its ports against external delays that count from the
mean clock arrival of section 2.1. The external delay is the top's share:
from its launching register's clock to the block's pin for an input, and
from the block's pin to its capturing register's setup for an output.
Every minimum delay is 0 ps. The table gives the budgets of mission mode
(Moguer-SCE specification, section 7.1).

============== ======= ========================= ============================== ====================
Ports          Clock   Top's share, max (ps)     Left inside the block (ps)     Notes
============== ======= ========================= ============================== ====================
pk_*           clk     380                       535
tr_*           clk     470                       445
apb_*          pclk    2,000                     2,972
scan_*         clk     377.2 (40 % of 943)       --                             No data in mission
rst_n          clk     943 from the pin          --                             No hold check
presetn        pclk    5,000 from the pin        --                             No hold check
============== ======= ========================= ============================== ====================

The table gives the block's least margins against these budgets. Sign-off
times the flat layout with a BUFx2 driver on every input. The view check
reads the Liberty arcs with ideal clock and data edges and adds the mean
arrival of section 2.1 to every budget that counts from it.

============================ ========= ================================================= ==================
Margin                       Value     Where                                             Run
============================ ========= ================================================= ==================
Input setup, SS              +75.2 ps  tr_in_valid to u_transcript.dropped               rel-1.1 sign-off
Output setup, SS             +167.7 ps tr_out_data[6]                                    rel-1.1 sign-off
Output hold, FF              +62.5 ps  tr_out_data[64]                                   rel-1.1 sign-off
Input setup, SS (views)      +96.9 ps  tr_in_valid                                       rel-1.1 view check
Input hold, FF (views)       +33.4 ps  pk_data[48]                                       rel-1.1 view check
Output setup, SS (views)     +200.7 ps tr_out_data[32]                                   rel-1.1 view check
Output hold, FF (views)      +50.1 ps  tr_out_data[64]                                   rel-1.1 view check
============================ ========= ================================================= ==================

Chains 1 to 5 start and chains 1 to 6 end on registers of the APB
domain, so in mission mode scan_in[1] to [5] and scan_out[1] to [6] have
arcs to pclk while the SDC times them against clk. They carry no data in
mission mode. The constraints bound the paths from scan_in to the APB
registers by one APB period (5.0 ns) and those from the APB registers to
scan_out by the crossing bound of one core period.

3.2 Hold inside the block
-------------------------

The sign-off command's notes on closing report that flat chip timing
reads hold inside a block 4 to 6 ps worse than the block alone. The table
gives the block's hold slack, which is the same in mission and shift
mode.

====== ========== ============================================================================ ================
Corner Hold slack Path                                                                         Run
====== ========== ============================================================================ ================
SS     +32.9 ps   u_mul_array.g_four.g_multiplier[3].u_multiplier.product[28] to               rel-1.1 sign-off
                  u_transcript.challenge_beat[33], scan input
TT     +24.8 ps   u_load_unit.beat_data[101] to u_load_unit.beat_data[71], scan input          rel-1.1 sign-off
FF     +16.1 ps   u_weight_gen.triple_sum[92] to u_weight_gen.triple_sum[91], scan input       rel-1.1 sign-off
====== ========== ============================================================================ ================

At FF the block keeps 16.1 ps, and 10.1 to 12.1 ps remains after the 4 to
6 ps that flat timing takes. The chip's flat timing was not run on the
block, so this margin is an estimate from the notes and not a
measurement (section 6).

3.3 Views and corners
---------------------

Each Liberty view is written in a session of its own, so the fast view
carries its own clock-to-output. The latest on tr_out_data is 676.3 ps at
SS and 374.2 ps at FF (rel-1.1 view check). The table gives the use of each
view.

=========================== ================================================================
View                        Use
=========================== ================================================================
SS Liberty                  Setup of paths to and from the block, at SS, 0.63 V, 100 C
FF Liberty                  Hold of paths to and from the block
TT Liberty                  Typical timing, clock slew and power
Netlist and SPEF            Flat chip timing, with the SPEF read for each copy's instance
SDC, mission and shift      The block's own timing, one file for each mode. They name inner
                            reference pins, so the top writes its own SDC from section 3.1.
LEF and GDS                 Placement, routing and the GDS merge
List reports                Evidence that each netlist keeps to the approved cell list
=========================== ================================================================

The SRAM macros have a typical view only. The block times them with twice
the usual derate (10 % early and late), and every figure on a path
through a macro, at SS and FF as at TT, is an estimate. The Liberty views
inherit this.

The LEF and Liberty views committed in the views/ folder are identical to
those that ``make handoff`` wrote for rel-1.1. The list reports count the
cells outside the foundry's approved list and the share of SLVT cells
among all standard cells, taps and fill included, against the limit of
32 %. The table gives them for the five netlists of the flow.

==================== ================ =========== ==================
Netlist              Outside the list SLVT share  Run
==================== ================ =========== ==================
Synthesis            0                5.30 %      rel-1.1 list check
Scan insertion       0                3.60 %      rel-1.1 list check
Clock tree           0                3.99 %      rel-1.1 list check
Detailed route       0                4.59 %      rel-1.1 list check
Final, after the ECO 0                4.25 %      rel-1.1 list check
==================== ================ =========== ==================

4 Power
=======

4.1 Supplies and grid
---------------------

The block has one supply pair, VDD and VSS, at 0.63 V at SS and 0.7 V at
TT. The grid runs M1 and M2 rails under straps on M5, M6, M7, M8 and M9,
and M5 straps pick up the macros' M4 supply bars. The supply pins are M9
straps of the grid. The table gives them.

====== ======= ====== =========== =========== ============= ============== =============
Pin    Layer   Straps Width (um)  Pitch (um)  First x (um)  y span (um)    Run
====== ======= ====== =========== =========== ============= ============== =============
VDD    M9      29     1.6         21.6        16.16         2.151–122.859  rel-1.1 views
VSS    M9      29     1.6         21.6        5.36          2.151–122.859  rel-1.1 views
====== ======= ====== =========== =========== ============= ============== =============

The abstract leaves M9 open over exactly these 58 rectangles and
obstructs the rest of the outline on M9, so a grid tool that honours the
obstruction can still reach every supply pin. The chip's grid lands on the
pins from the Pad layer through V9 vias placed inside each strap, or runs
its own M9 straps onto them at the same x positions and 1.6 um width, at a
copy pitch that is a multiple of 21.6 um (section 1.3). It must not widen
an M9 strap over the block, since the obstruction meets each pin's edge.
The view check reads the abstract back and holds both rules: M9 open over
every supply shape and M1 to M8 obstructed over the whole outline.

4.2 Power
---------

Power is measured on the final netlist with the activity of the bench's
workload test, in mission mode at TT. The table gives the figures.

================================== =========== ================
Figure                             Value       Run
================================== =========== ================
Total, one copy                    168.0 mW    rel-1.1 sign-off
SRAM macros                        136.2 mW    rel-1.1 sign-off
Leakage                            3.0 mW      rel-1.1 sign-off
Clock network                      6.1 mW      rel-1.1 sign-off
Workload length, energy            63.5 us,    rel-1.1 sign-off
                                   10.67 uJ
================================== =========== ================

The macro figure is 67.2 mW from the macros' typical views plus the 3 mW
that the sign-off limits assume for each of the 23 macros. The 32 copies draw about 5.38 W at this workload.

4.3 IR drop
-----------

The block's own static drop is taken with ideal supplies at its M9 pins,
at the power of section 4.2, so it rests on the same 3 mW a macro. The
drops of the chip's grid and the block add, and 3 % of the supply is the
budget for both. The table gives the block's drop and what remains for
the chip's grid down to the M9 pins.

====== =============== ====================================== ================== ================
Net    Block's drop    Worst at                               Left for the chip  Run
====== =============== ====================================== ================== ================
VDD    1.23 %, 8.6 mV  u_index_translator.u_prefix.u_macro    1.77 %, 12.4 mV    rel-1.1 sign-off
VSS    0.97 %, 6.8 mV  clkbuf_8_2__f_clk                      2.03 %, 14.2 mV    rel-1.1 sign-off
====== =============== ====================================== ================== ================

The remaining share is taken at 0.7 V. Current density was not judged.

5 Scan
======

All 10,134 flops are scan flops in eight chains, which shift at 100 MHz
(10 ns) with scan_mode high. scan_en reaches its 10,135 pins through 630
buffers in 15 levels (rel-1.1 flow). Shift setup has +4.71 ns at SS
(rel-1.1 sign-off). The table gives each chain from the scan shift
simulation of the final netlist, which passed on all of them.

====== ======= ======== =========== ============ ==================
Chain  Length  Inverts  Input       Output       Run
====== ======= ======== =========== ============ ==================
0      1,267   yes      scan_in[0]  scan_out[0]  rel-1.1 scan check
1      1,267   yes      scan_in[1]  scan_out[1]  rel-1.1 scan check
2      1,267   yes      scan_in[2]  scan_out[2]  rel-1.1 scan check
3      1,267   yes      scan_in[3]  scan_out[3]  rel-1.1 scan check
4      1,267   yes      scan_in[4]  scan_out[4]  rel-1.1 scan check
5      1,267   yes      scan_in[5]  scan_out[5]  rel-1.1 scan check
6      1,266   no       scan_in[6]  scan_out[6]  rel-1.1 scan check
7      1,266   no       scan_in[7]  scan_out[7]  rel-1.1 scan check
====== ======= ======== =========== ============ ==================

"Inverts" means that a bit arrives at scan_out inverted from the value
shifted in. In shift mode the scan ports have 4.0 ns of external delay on
each side. The scan pins stand at the north end of the west edge, in the
order of section 1.2: scan_in[0] to [7] at 116.556 to 118.572 um and
scan_out[0] to [7] at 118.860 to 120.876 um.

6 Known limits and open items
=============================

The table lists what the chip must know of the block as delivered, with
the run that shows it.

================ ====================== ===================================================================
Item             Shown by               Limit or open item
================ ====================== ===================================================================
Sign-off         rel-1.1 sign-off       Signed off: SIGNOFF PASS in release 1.1, with every own check
                                        passing (Moguer-SCE runs, run rel-1.1).
Hold             rel-1.1 sign-off       Hold at FF keeps 16.1 ps in both modes, which leaves 10.1 to
                                        12.1 ps after the 4 to 6 ps that flat chip timing takes off
                                        (section 3.2). Flat chip timing was not run.
Extraction       rel-1.1 flow, sign-off The routed repair of the ECO stage times the open extraction that
                                        sign-off uses, and the clock tree was balanced on it in that
                                        stage. The SPEF view is this extraction. It takes the 0.16 um
                                        clock trunk at the layers' default width, and an extraction at
                                        the drawn width reads the trunk lighter and the skew between the
                                        tree's branches smaller.
SRAM figures     rel-1.1 sign-off       Every figure on an SRAM path, the SRAM power and so the IR drop
                                        are estimates, from typical-only views and 3 mW a macro.
SRAM layout      rel-1.1 sign-off       The SRAM macros have no layout. The GDS holds them as empty cells
                                        for the chip's merge to fill, and DRC and LVS took their LEF pins.
                                        ASAP7 has no LVS deck, so the metal was traced to the cells' pins
                                        and no device was extracted.
DRC coverage     rel-1.1 sign-off       DRC ran on 164 of the die's 819 windows, and 96,724 markers in 14
                                        rules that stock blocks also break were not judged. The kit has
                                        no antenna rules.
Timing models    rel-1.1 views          write_timing_model leaves out exceptions with -through or -to, so
                                        the Liberty views may be tighter than the block on such paths.
Glitch power     rel-1.1 sign-off       Power leaves out glitches, since the workload's activity comes
                                        from a simulation without cell delays.
At-speed capture Specification          Capture at the mission clock is not constrained. Scan is timed at
                                        10 ns in shift and capture alike.
================ ====================== ===================================================================

7 Speed grade 1.2 GHz
=====================

7.1 What the grade is
---------------------

The 1.2 GHz grade is the same block closed at a core period of 833 ps at
SS in mission mode: the same RTL, outline, macro placement, power grid,
pin plan and abstract, built by ``make GRADE=1g2`` into build/1g2. Its
abstract is release 1.1's views/moguer_sce.lef: the grade's sign-off
holds the LEF that its hand-off writes to the committed one, byte for
byte, so the chip can place either grade in the same place without a
change to its floorplan or routing. Its timing views are its own, in
views/1g2 (SS, TT and FF), as are its netlist, SPEF, GDS and the SDC of
each mode, which ``make GRADE=1g2 handoff`` writes into build/1g2/views.

The grade differs from release 1.1 only in these layout settings
(Moguer-SCE runs, runs gr-01 and gr-02): the clock tree is built of SLVT
buffers, every flop stays an LVT scan flop, and the hold repairs keep
12 ps of margin in place of 15 and 16. Port budgets in ps, uncertainty,
derates, the APB clock and the 10 ns of scan shift are release 1.1's.

Figures of this section come from run rel-1.2, the grade's release run:
``make GRADE=1g2 signoff RECORD=1`` on a clean checkout, which rebuilt
the layout of run gr-02 bit for bit (final DEF 1cde527cea92).

7.2 Timing
----------

====================== ============ ============ ============ ==================
Slack                  SS           TT           FF           Run
====================== ============ ============ ============ ==================
Setup, mission         +51.2 ps     +116.3 ps    +141.4 ps    rel-1.2 sign-off
Setup, shift (10 ns)   +4.21 ns     +4.75 ns     +5.05 ns     rel-1.2 sign-off
Hold, mission          +35.9 ps     +20.5 ps     +11.0 ps     rel-1.2 sign-off
Hold, shift            +35.9 ps     +21.8 ps     +10.8 ps     rel-1.2 sign-off
====================== ============ ============ ============ ==================

TNS is 0 in every mode and corner. The worst setup path at SS runs from
u_weight_gen.active to u_fold_unit.issue_b[107], the select of the fold
unit's operands. The worst hold at FF is pk_data[115] to
u_load_unit.beat_data[115]. Hold at FF keeps 10.8 ps, 5.2 ps less than
release 1.1, which leaves 4.8 to 6.8 ps after the 4 to 6 ps that flat
chip timing takes off (section 3.2).

The mean clock arrival of clk is 383.5 ps at SS, 305.2 ps at TT and
263.4 ps at FF, and that of pclk 110.2, 81.9 and 66.4 ps (rel-1.2
sign-off). The clock skew is 49.4 ps at SS, the clock slew at TT 39.2 ps,
and the port-register skew 26.2 ps at its worst corner, against the
grade's limit of 41.7 ps (5 % of 833 ps).

7.3 Port timing
---------------

The top's shares of the ports are release 1.1's in ps (section 3.1), so
110 ps less is left inside the block at each core-clock port:

============== ======= ========================= ==============================
Ports          Clock   Top's share, max (ps)     Left inside the block (ps)
============== ======= ========================= ==============================
pk_*           clk     380                       425
tr_*           clk     470                       335
apb_*          pclk    2,000                     2,972
scan_*         clk     333.2 (40 % of 833)       --
rst_n          clk     833 from the pin          --
============== ======= ========================= ==============================

The view check reads the grade's Liberty views against these budgets
(rel-1.2 view check):

============================ ========= ===================== ==================
Margin                       Value     Where                 Run
============================ ========= ===================== ==================
Input setup, SS (views)      +83.9 ps  tr_in_data[123]       rel-1.2 view check
Input hold, FF (views)       +28.5 ps  pk_data[45]           rel-1.2 view check
Output setup, SS (views)     +100.8 ps tr_out_data[0]        rel-1.2 view check
Output hold, FF (views)      +47.9 ps  apb_prdata[31]        rel-1.2 view check
============================ ========= ===================== ==================

The latest clock-to-output on tr_out_data is 617.7 ps at SS and 381.9 ps
at FF in the grade's Liberty.

7.4 Power and leakage
---------------------

Power is measured as in section 4.2, on the workload at TT. The grade
runs the same workload in fewer nanoseconds, so its power is higher and
its energy lower.

================================== ============== ============== ================
Figure                             Release 1.1    Grade 1.2 GHz  Run
================================== ============== ============== ================
Total, one copy                    168.0 mW       182.3 mW       rel-1.1, rel-1.2
SRAM macros                        136.2 mW       144.6 mW       rel-1.1, rel-1.2
Clock network                      6.1 mW         7.2 mW         rel-1.1, rel-1.2
Leakage                            3.01 mW        3.05 mW        rel-1.1, rel-1.2
Workload length                    63.5 us        56.2 us        rel-1.1, rel-1.2
Workload energy                    10.67 uJ       10.24 uJ       rel-1.1, rel-1.2
================================== ============== ============== ================

The grade costs 14.3 mW (8.5 %) a copy, 0.46 W over 32 copies, of which
8.4 mW is the macros' higher access rate and 1.1 mW the faster clock.
Leakage at TT rises by 0.04 mW (1.5 %) with the LVT flops and the SLVT
tree.

The static drop at that power is 1.30 % (9.1 mV) on VDD, worst at
u_index_translator.u_prefix.u_macro, and 1.04 % (7.3 mV) on VSS, worst
at clkbuf_macro_u_entry_store_u_bank1_u_macro16419, which leaves 1.70 %
and 1.96 % of the 3 % budget for the chip's grid (rel-1.2 sign-off).

7.5 Limits of the grade
-----------------------

The limits of section 6 hold for the grade too, with these figures: hold
at FF keeps 10.8 ps (section 7.2), and the SRAM figures are estimates
from typical-only views, so the SRAM reads at 833 ps (+81.8 ps in the
flow, run gr-02) rest on them. The grade's Liberty views describe the
grade's own layout: the top times each copy with the views of the grade
that it places.

8 Revision 2
============

8.1 What changed at the registers
---------------------------------

Revision 2, released as 1.3, changes three things that firmware can see,
in both grades (Moguer-SCE interface, sections 6, 8 and 9):

- ID[7:0] is the revision, 0x02. ID reads 0x5CE00402 at four multipliers,
  against 0x5CE00401 in releases 1.1 and 1.2.
- After an APB reset, apb_pready stays low for two pclk periods once the
  APB domain leaves reset, so the first access reads STATUS from
  refilled synchronizers. Releases 1.1 and 1.2 answered it at once with
  0x00000001.
- LATENCY counts as the interface defines it: 16 in round 1 and 20 in
  rounds 2 to 12, one more than releases 1.1 and 1.2 read.

Everything else at the ports is unchanged: the pin plan, the port
budgets, the transfers and the scan chains' ports.

8.2 The ECO
-----------

Each grade's revision is its released routed layout with a patch of 17
cells: two scan flops (SDFHx1, LVT) and 15 gates, all in the north-west
corner of the core, within 2.5 um of the registers they serve (the APB
registers at x = 2.6 to 8.3 um and y = 92 to 101 um, and the latency
count at x = 21 um). No other cell moved, no repair buffer was needed,
and the clock tree's cells are unchanged; the two flops are two more
sinks of the pclk tree. The patch touched 44 nets (45 at 833 ps), and 47
nets were routed again. Fill was replaced only next to the new cells.
The two flops joined scan chains 6 and 7, which now hold 1,267 flops
like the other six (Moguer-SCE runs, runs r2-01 and r2-02).

8.3 Views
---------

The abstract is unchanged: the LEF that ``make ECO=rev2 handoff`` and
``make GRADE=1g2 ECO=rev2 handoff`` write equals views/moguer_sce.lef
byte for byte, which each revision's sign-off compares, so a chip
floorplan for release 1.1 or 1.2 takes revision 2 without a change. The
timing views are the revision's own, in views/rev2 and views/1g2_rev2;
the netlist, SPEF, GDS and the SDC of each mode come from the same
targets into build/rev2/views and build/1g2/rev2/views.

8.4 Figures
-----------

The table gives the main figures of each revision beside its release,
from the release runs of release 1.3 (rel-1.3 at 943 ps, rel-1.3g at
833 ps; Moguer-SCE runs, release 1.3). Timing is the sign-off command's,
at the corner named; hold at FF is the lower of the two modes.

=========================== ============ ============ ============ ============
Figure                      Release 1.1  Rev. 2, 943  Grade 1.2    Rev. 2, 833
                            (rel-1.1)    (rel-1.3)    (rel-1.2)    (rel-1.3g)
=========================== ============ ============ ============ ============
Setup, func SS              +66.9 ps     +66.9 ps     +51.2 ps     +51.2 ps
Setup, func TT, FF          +175.8,      +175.1,      +116.3,      +117.9,
                            +229.6 ps    +229.6 ps    +141.4 ps    +141.4 ps
Setup, shift SS             +4.71 ns     +4.71 ns     +4.21 ns     +4.21 ns
Hold, func SS, TT           +32.9,       +32.9,       +35.9,       +35.9,
                            +24.8 ps     +24.8 ps     +20.5 ps     +21.8 ps
Hold at FF                  +16.1 ps     +16.1 ps     +10.8 ps     +10.9 ps
Port-register skew          23.6 ps      23.6 ps      26.2 ps      26.2 ps
Cells placed                63,260       63,277       65,449       65,466
Power, workload at TT       167.97 mW    167.97 mW    182.27 mW    182.27 mW
Static IR drop, VDD, VSS    1.23, 0.97 % 1.23, 0.97 % 1.30, 1.04 % 1.30, 1.04 %
=========================== ============ ============ ============ ============

The patch costs no measurable power: 2 uW more on the workload at TT at
943 ps and 1.5 uW at 833 ps. Hold at FF of the grade's
revision is 10.9 ps in func and 11.1 ps in shift, against 11.0 and 10.8
ps, which leaves 4.9 to 6.9 ps after the 4 to 6 ps that flat chip timing
takes off (section 3.2).

9 Compact derivative
====================

9.1 What the derivative is
--------------------------

The compact derivative, released as 1.4, is revision 2 (section 8) laid
out anew from its RTL in a smaller outline for the chip's next die. Its
function, registers and ID (0x5CE00402), its port budgets, clocks, modes
and scan ports are revision 2's, and its netlist after synthesis is the
same. Its outline, pin positions, abstract and timing views are its own,
in views/compact. The figures of this section come from run rel-1.4c,
the derivative's release run (``make VARIANT=compact signoff RECORD=1``
on a clean checkout); "sign-off" is the sign-off command's report and
"views" the hand-off views of that run.

9.2 Outline and pins
--------------------

The block is placed in orientation R0 and never mirrored, as in section
1.1. The table gives the outline.

=============================== ================================ ==================
Figure                          Value                            Run
=============================== ================================ ==================
Die, LEF SIZE                   581.85 x 116.37 um               rel-1.4c views
Die area                        67,709.9 um², 13.3 % below 1.1   rel-1.4c sign-off
Core                            577.53 x 112.05 um               rel-1.4c sign-off
Core margin                     2.16 um on every side            rel-1.4c sign-off
Placed cells, utilization       62,181, 63.1 %                   rel-1.4c sign-off
=============================== ================================ ==================

The pins keep the edges, layers and order of section 1.2, at the
positions that the table gives. Positions are pin centres from the die's
lower left corner, and the pin shapes are those of section 1.2.

======== ====== ===== =========== ========== =========================================
Bus      Edge   Layer First (um)  Pitch (um) Order
======== ====== ===== =========== ========== =========================================
tr_in    North  M5    253.596     0.384      as in section 1.2
tr_out   North  M5    386.412     0.384      as in section 1.2
pk_low   South  M5    211.980     0.480      as in section 1.2
pk_high  South  M5    257.004     0.480      as in section 1.2
apb_in   West   M4    86.316      0.240      as in section 1.2
clocks   West   M4    97.836      0.480      presetn, pclk, clk, rst_n
apb_out  West   M4    99.756      0.240      as in section 1.2
scan     West   M4    108.156     0.240      as in section 1.2
======== ====== ===== =========== ========== =========================================

The packed stream and tr_in lie 21.6 um further west than in release 1.1,
with the macro row. tr_out lies 16.4 um further east, over the east end
of the centre half, and the west pins take a 0.24 um pitch instead of
0.288 um. clk stands at y = 98.796 um. The DMA and the hash unit of the
next die must meet these positions, and the LEF in views/compact is the
reference for every one of them. Their west channel needs the 3.3 um of
section 1.3 for the same 103 pins.

9.3 Supplies
------------

The grid is release 1.1's, cut to the narrower core. The table gives the
supply pins, M9 straps open from above as in section 4.1.

====== ======= ====== =========== =========== ============== ============== ==============
Pin    Layer   Straps Width (um)  Pitch (um)  Left edge (um) y span (um)    Run
====== ======= ====== =========== =========== ============== ============== ==============
VDD    M9      27     1.6         21.6        16.16          2.151–114.219  rel-1.4c views
VSS    M9      27     1.6         21.6        5.36           2.151–114.960  rel-1.4c views
====== ======= ====== =========== =========== ============== ============== ==============

A chip grid at a multiple of 21.6 um lands on the straps of copies placed
on a 21.6 um step. The die is 581.85 um wide, 26.94 steps, so copies
abutted edge to edge would shift their straps by 1.35 um each.

9.4 Timing, power and IR drop
-----------------------------

Timing is the sign-off command's, at the corner named, on the same port
budgets as section 3.1. The table sets the derivative beside revision 2
at 943 ps (rel-1.3, section 8.4).

=========================== ================ ================ ==================
Figure                      Revision 2, 943  Compact          Run (compact)
                            (rel-1.3)
=========================== ================ ================ ==================
Setup, func SS              +66.9 ps         +54.3 ps         rel-1.4c sign-off
Setup, func TT, FF          +175.1,          +160.6,          rel-1.4c sign-off
                            +229.6 ps        +211.5 ps
Setup, shift SS             +4.71 ns         +4.38 ns         rel-1.4c sign-off
Hold, func SS, TT           +32.9, +24.8 ps  +39.1, +25.5 ps  rel-1.4c sign-off
Hold at FF                  +16.1 ps         +16.1 ps         rel-1.4c sign-off
Port-register skew, clk, SS 23.6 ps          19.6 ps          rel-1.4c sign-off
Clock latency at SS         432 ps           461 ps           rel-1.4c sign-off
Clock slew at TT            37.5 ps          38.7 ps          rel-1.4c sign-off
Power, workload at TT       167.97 mW        168.84 mW        rel-1.4c sign-off
Static IR drop, VDD, VSS    1.23, 0.97 %     1.23, 0.90 %     rel-1.4c sign-off
=========================== ================ ================ ==================

The derivative's clock tree is 29 ps longer at SS. Hold at FF keeps the
16.1 ps of the release layouts, so section 3.2 holds unchanged. The same
power, 0.87 mW more than revision 2, flows through 13.6 % less core and
two fewer supply pins of each rail, and the worst drop is still at the
prefix table.

10 Wide-memory derivative
=========================

10.1 What the derivative is
---------------------------

The wide-memory derivative, released as 1.5, is revision 2 (section 8)
with each fold buffer on four fakeram7_256x256 macros instead of eight
fakeram_256x128, laid out anew from its RTL in the block's outline. Its
function, registers and ID (0x5CE00402), port budgets, clocks, modes,
scan ports and cycle counts are revision 2's, and every port behaves as
revision 2's in every cycle. Its timing views and its abstract's
obstructions are its own, in views/wide. The figures of this section
come from run rel-1.5w, the derivative's release run (``make
VARIANT=wide signoff RECORD=1`` on a clean checkout); "sign-off" is the
sign-off command's report and "views" the hand-off views of that run.

10.2 What differs for the chip
------------------------------

Nothing differs at the pins. The derivative takes the block's place in
the strip, and its abstract's outline, signal pins and M9 supply pins
equal release 1.1's, which the abstract pin comparison of the release
run checks (496 pins, the two supplies included). Sections 1, 3.1 and 4.1
hold unchanged. The abstract's obstructions follow the derivative's own
layout and still cover M1 to M8 over the whole outline, with M9 open over
every supply strap, as the view check holds.

The table gives what does differ.

============================ ============================ ============================ ===============
Figure                       Revision 2, 943 ps           Wide-memory derivative       Run
============================ ============================ ============================ ===============
Macros                       23: 21 fakeram_256x128,      15: 8 fakeram7_256x256,      rel-1.5w
                             fakeram7_256x32,             5 fakeram_256x128,
                             fakeram7_64x256              fakeram7_256x32,
                                                          fakeram7_64x256
Macro area                   31,401.3 um²                 31,273.6 um²                 rel-1.5w sign-off
Scan chain lengths           1,266 or 1,267 flops         1,298 or 1,299 flops         rel-1.5w scan check
Clock latency at SS          432 ps                       381 ps                       rel-1.5w sign-off
============================ ============================ ============================ ===============

The chains grow by the two 128-bit holding registers of the fold
buffers, so chip test shifts 32 more cycles a chain. The clock's mean
latency falls by 51 ps at SS, and a chip tree balanced to release 1.1's
views must be balanced again to the derivative's.

10.3 Timing, power and IR drop
------------------------------

Timing is the sign-off command's, at the corner named, on the same port
budgets as section 3.1. The table sets the derivative beside revision 2
at 943 ps (rel-1.3, section 8.4).

=========================== ================ ================ ==================
Figure                      Revision 2, 943  Wide             Run (wide)
                            (rel-1.3)
=========================== ================ ================ ==================
Setup, func SS              +66.9 ps         +56.2 ps         rel-1.5w sign-off
Setup, func TT, FF          +175.1,          +171.8,          rel-1.5w sign-off
                            +229.6 ps        +226.5 ps
Setup, shift SS             +4.71 ns         +4.30 ns         rel-1.5w sign-off
Hold, func SS, TT           +32.9, +24.8 ps  +39.4, +25.1 ps  rel-1.5w sign-off
Hold at FF                  +16.1 ps         +16.1 ps         rel-1.5w sign-off
Port-register skew, clk, SS 23.6 ps          14.9 ps          rel-1.5w sign-off
Clock slew at TT            37.5 ps          36.2 ps          rel-1.5w sign-off
Power, workload at TT       167.97 mW        121.08 mW        rel-1.5w sign-off
  of which macros           136.17 mW        89.16 mW         rel-1.5w sign-off
Static IR drop, VDD, VSS    1.23, 0.97 %     1.23, 0.89 %     rel-1.5w sign-off
=========================== ================ ================ ==================

The workload draws 46.9 mW (28 %) less, all of it in the macros (136.17
mW in revision 2's release run, 89.16 mW here). The macros' power is an
estimate from their typical-only views, which give fakeram7_256x256 the
clock energy a cycle and the leakage of fakeram_256x128, so the saving
rests on those views. Of the 47.0 mW that the macros save, 24.0 mW is
the specification's flat 3 mW for each of eight fewer macros, 22.0 mW
the views' clock energy and 1.0 mW their leakage, with almost no change
in pin power. Half the saving thus follows from the flat 3 mW a macro,
which gives the 256x256 macro the power of the 256x128; a compiled
256x256 macro would draw more than that. Hold at FF keeps 16.1 ps, so section 3.2
holds unchanged. The worst drop of each rail is still at the prefix
table.

11 Low-power derivative
=======================

11.1 What the derivative is
---------------------------

The low-power derivative, released as 1.6, is revision 2 (section 8)
with a clock gate in front of every one of its 23 SRAM macros, laid out
anew from its RTL in the block's outline. Each gate is an
ICGx8DC_ASAP7_75t_L in the macro's wrapper, enabled by the macro's chip
enable, with scan_en as its test enable, so a macro is clocked only in
its access cycles and in every cycle of scan shift. Its function,
registers and ID (0x5CE00402), port budgets, clocks, modes, scan ports
and cycle counts are revision 2's, and every port behaves as revision
2's in every cycle. Its timing views and its abstract's obstructions are
its own, in views/lowpower. The figures of this section come from run
rel-1.6lp, the derivative's release run (``make VARIANT=lowpower signoff
RECORD=1`` on a clean checkout), which rebuilt run lp-04's layout;
"sign-off" is the sign-off command's report of that run.

11.2 What differs for the chip
------------------------------

Nothing differs at the pins. The derivative takes the block's place in
the strip, and its abstract's outline, signal pins and M9 supply pins
equal release 1.1's, which the abstract pin comparison of the release
run checks (496 pins, the two supplies included). Sections 1, 3.1 and
4.1 hold unchanged.

For the chip's timing, each macro is now clocked through its gate, one
gate delay after the registers of its leaf: 15 to 47 ps after the
clock's mean arrival at SS, against about the mean in revision 2. That
lies inside the block, behind the views' pins. The clock's mean latency
at SS is 375 ps against 432 ps in revision 2, so a chip tree balanced to
release 1.1's views must be balanced again to the derivative's. The scan
chains hold 1,267 flops each. Scan does not test the gates, which drive
only the macros outside the chains, so a stuck gate shows only in a
functional pass over the memories in chip test.

11.3 Timing, power and IR drop
------------------------------

Timing is the sign-off command's, at the corner named, on the same port
budgets as section 3.1. The table sets the derivative beside revision 2
at 943 ps (rel-1.3, section 8.4).

=========================== ================ ================ ==================
Figure                      Revision 2, 943  Low-power        Run (low-power)
                            (rel-1.3)
=========================== ================ ================ ==================
Setup, func SS              +66.9 ps         +55.6 ps         rel-1.6lp sign-off
Setup, func TT, FF          +175.1,          +170.7,          rel-1.6lp sign-off
                            +229.6 ps        +226.5 ps
Setup, shift SS             +4.71 ns         +4.18 ns         rel-1.6lp sign-off
Hold, func SS, TT           +32.9, +24.8 ps  +41.5, +26.1 ps  rel-1.6lp sign-off
Hold at FF                  +16.1 ps         +16.0 ps         rel-1.6lp sign-off
Port-register skew, clk, SS 23.6 ps          20.8 ps          rel-1.6lp sign-off
Clock slew at TT            37.5 ps          39.3 ps          rel-1.6lp sign-off
Power, workload at TT       167.97 mW        105.11 mW        rel-1.6lp sign-off
  of which macros           136.17 mW        73.94 mW         rel-1.6lp sign-off
Static IR drop, VDD, VSS    1.23, 0.97 %     1.03, 0.64 %     rel-1.6lp sign-off
=========================== ================ ================ ==================

The workload draws 62.9 mW (37 %) less. Of the macros' 73.94 mW, 69.0 mW
is the specification's flat 3 mW a macro, which the gates do not touch,
2.97 mW their views' leakage, 1.84 mW their views' clock energy (63.94
mW in revision 2) and 0.14 mW their pins. The views charge 1.345 pJ on
each edge at a macro's clk, so 1.84 mW over the run is about 43,500
rising edges, against the 43,147 accesses that the bench counts. The 23
gates take 0.03 mW, and the standard cells 31.2 mW against 31.8 mW.

The saving rests on the fakeram views, which charge clock energy on
every edge whatever ce_in is. A compiled SRAM stops its own internal
clock while deselected, so with real macros the saving is each macro's
deselect clock power from its datasheet, which may be far smaller than
here, and the figure of 105 mW is an estimate. Hold at FF keeps 16.0 ps,
so section 3.2 holds unchanged. The worst drop of each rail now lies in
the band over the weight buffer, where the datapath clock's leaves are,
since the macros' clock power has gone. Every clock pin of the tree, each gate's
and macro's included, stays within 60 ps at every corner in both modes
(the project's clock slew check: 51.5 ps worst at SS, at the datapath
gate).


12 Revision 3
=============

12.1 What changed at the handshake
----------------------------------

Revision 3, released as 1.7, changes two things that firmware can see,
in both grades and in the three derivatives (Moguer-SCE interface,
sections 6, 8 and 9):

- ID[7:0] is the revision, 0x03. ID reads 0x5CE00403 at four
  multipliers, against 0x5CE00402 in revision 2 and in the derivatives
  of releases 1.4 to 1.6.
- A command or snapshot read set up in the first pclk cycle after rst_n
  alone rises is served. The slave holds such an access, with apb_pready
  low, for up to three pclk periods until the APB domain's copy of the
  core's reset clears, and the core then decides it. An access set up
  while the core is in reset is refused with CORE_RESET after those
  three periods, and one set up within the two pclk periods before
  rst_n rises may be either refused or served.

Everything else at the ports is unchanged: the pin plans, the port
budgets, the transfers and the scan chains' ports.

12.2 The ECO
------------

Each configuration's revision 3 is its own routed layout, revision 2's
at both grades and each derivative's, with one patch. At both grades it
adds 20 cells: three scan flops (release_wait[2:0], SDFHx1, LVT) and 17
gates beside the handshake registers in the north-west corner of the
core, within 3.9 um of the registers they serve, and one gate at the ID
bit of the read data. On the derivatives it adds eight more gates, which
detect a read of ID as revision 2's ECO does at the grades; in the
compact's denser corner the farthest new cell stands 11.1 um from its
register. No start cell moved, and the clock tree's cells are
unchanged; the three flops are three more sinks of the pclk tree and
join three of the shortest scan chains, so revision 3 at both grades and
the compact and low-power derivatives hold 1,267 or 1,268 flops a chain
and the wide-memory derivative 1,298 or 1,299 (Moguer-SCE runs, runs
r3-01 to r3-05).

12.3 Views
----------

Each abstract is unchanged: the LEF that ``make ... ECO=rev3 handoff``
writes equals the committed abstract of the layout that the patch starts
from byte for byte (views/moguer_sce.lef at both grades and for the
wide-memory and low-power derivatives, views/compact for the compact),
which each configuration's sign-off compares, so a chip floorplan for
any earlier release takes revision 3 without a change. The timing views
are the revision's own, in views/rev3, views/1g2_rev3,
views/compact_rev3, views/wide_rev3 and views/lowpower_rev3.

12.4 Figures
------------

The table gives the main figures of each configuration at revision 3,
from its sign-off run (runs r3-01 to r3-05; Moguer-SCE runs). Timing is
the sign-off command's at the corner named, and hold at FF in shift is
the lower figure of the two modes.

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

Against the same configurations at revision 2 (sections 8.4, 9.4, 10.3
and 11.3), setup at SS is unchanged in every configuration and power
within 0.01 mW. Hold at FF falls on the patch's new scan hops between the pclk
and clk trees, to 10.4 ps at the least (the compact, in shift), which
still leaves 4.4 to 6.4 ps after the 4 to 6 ps that flat chip timing
takes off (section 3.2).
