.. ----------------------------------------------------------------------------
.. clock_tree_to_gds.rst  First clock tree, routing and GDS runs
.. ----------------------------------------------------------------------------

===========================================
Clock tree, routing and GDS: the first runs
===========================================

The placed block was taken through the clock tree, global route, detailed
route and finish stages to ``final.def`` and ``final.gds``. These runs used
the outline and synthesis from before the outline was frozen (a die of
622.35 x 124.47 um and 49,092 synthesized cells). The stages time
five scenes (func at SS, FF and TT, shift at SS and FF) and repair setup
and hold in all of them. Stages 7 to 10 take 6 min 49 s on 8 threads, and
the GDS merge 43 s more.

1 Result
========

The table lists the figures of each stage of the last run. Setup is func at
SS. Clock figures are the arrivals of clk at SS, midway between early and
late, at the rising-edge registers. Port skew is the largest distance of a
register on a pk or tr path from their mean.

============== ===== ====== ====== ====== ===== ========= ===== ===== ======
Stage          Time  Setup  Hold   Hold   Skew  Insertion Port  DRC   Area
               (s)   (ps)   func   shift  (ps)  (ps)      skew        (um²)
                            FF     FF                     (ps)
============== ===== ====== ====== ====== ===== ========= ===== ===== ======
7 clock tree   109   +6.8   +15.0  +15.0  19.2  359–378   10.3  –     40,209
8 global route 131   +10.5  +14.9  −34.3  32.7  463–496   8.4   –     40,460
9 detail route 113   +2.9   +14.7  −15.4  48.1  407–455   19.7  0     40,510
10 finish      56    +2.9   +14.7  −15.4  48.1  407–455   19.7  0     40,510
============== ===== ====== ====== ====== ===== ========= ===== ===== ======

Global route left no gcell edge over its full capacity. 434 edges stand
over the capacity that the 0.25 adjustment leaves, by at most 3 tracks, in
the multiply array at the middle of the logic band. Utilization is 55 %,
with 61,156 cells, 294 clock buffers, 10,225 taps and 1,044,301 fillers.
The tree, global route and detailed route stages added 3,886 hold
buffers in all (1,136, 2,143 and 607).

Sign-off was run on ``final.def`` for the groups slack, clocks and
electrical. Clocks and electrical pass. Slack passes but for hold in shift
mode on three endpoints:

::

   fail hold/shift/SS: -0.02185 ns (at least 0), scan_in[3] to u_apb_regs.apb_prdata[18]$_SDFF_PP0_/SI;
        3 of 30932 endpoints miss, by 0.03422 ns in all

The table compares the flow's figures with sign-off's.

=========================== ========= =========
Figure                      Flow      Sign-off
=========================== ========= =========
Setup, func SS              +2.9 ps   +29.8 ps
Hold, func FF               +14.7 ps  +9.8 ps
Hold, shift FF              −15.4 ps  −14.8 ps
Hold, shift SS              −25.3 ps  −21.9 ps
clk latency, SS mean        435 ps    416 ps
clk skew                    48.1 ps   39.7 ps
Port skew                   19.7 ps   23.8 ps
Clock slew at TT            52.3 ps   37.2 ps
=========================== ========= =========

2 Scan inputs into the APB registers
====================================

The three paths run from scan_in to the SI pins of APB registers. In func
they are a crossing from clk to pclk, held by the bound of one core period
with ``-ignore_clock_latency``. After the tree the scan inputs' delays
count from a reference register, whose latency (about 0.42 ns at SS) the
bound counts in full on the launch side. In shift the same paths need hold
against the APB registers, which clk reaches through the clock mux. At
global route the func bound left the flow no room for hold delay, and hold
in shift failed by 34 ps. Detailed routing recovered part of it.

Letting the routed hold repair take setup (``-allow_setup_violations``)
broke the func bound by 26 ps, so both rounds were undone and every hold
repair after routing was lost. That was taken back. The cure is in the
constraints: the func bound for the scan inputs must not count the
reference latency, or they must have a bound of their own.

3 SRAM clocks
=============

The first tree hung each macro's clock pin straight on the nearest leaf
net. The leaf near weight-buffer banks 5 to 7 then drove three macros over
18 to 31 um of wire:

::

   slew 248.4 {u_weight_buffer.read_data[42]$_DFFE_PP_/CLK}
   late 532.5 {u_weight_buffer.read_data[42]$_DFFE_PP_/CLK}

Each macro now gets a buffer of its own beside its clock pin, fed from the
net above the nearest leaf of its tree, so that it is clocked with that
leaf's registers and loads none of them. The slew aim then came down from
70 to 50 ps at SS to keep the TT slew under sign-off's 60 ps.

============================== =========== =========== ===========
Tree at stage 7 (SS)           On leaves   Own buffer  Own, 50 ps
============================== =========== =========== ===========
Skew                           95.5 ps     23.9 ps     18.1 ps
Largest register slew at TT    248.4 ps    67.1 ps     49.8 ps
============================== =========== =========== ===========

4 Macro pairs
=============

Detailed routing left 14 violations, and the full check 4,614 M4 spacing
markers, all along the seam of the back-to-back macro pairs:

::

   violation type: Metal Spacing
       srcs: net:VSS inst:u_value_buffer.g_bank\[6\].u_sram.u_macro
       bbox = (65.1640, 2.1600) - (65.2320, 2.2560) on Layer M4

The floorplan snapped the second macro of a pair to the next site, which
left it 0.010 to 0.020 um from the first. The macros' M4 blockages reach
their edges and count as wide metal, which needs 0.072 um. The floorplan
now keeps the pair gap of ``MACRO_PAIR_GAP`` (0.072 um) before snapping, so
a pair stands 0.074 um apart (0.118 um for the prefix and column-eq pair),
and the floorplan check allows 0.13 um. Both counts fell to 0.

5 Trunk rule
============

A rule of twice the least width was written almost all as taper (5,184 um
of 59 nets), because M6 and M7 allow only 0.032, 0.16, 0.288, 0.416 and
0.544 um. The trunk rule is now 0.16 um wide with 0.072 um spacing, and
9 um of 60 trunk nets stays taper. The trunk then carries more capacitance
than the tree builder priced, and the insertion at SS rose from 371–419 ps
to 393–439 ps on extracted wires in the run that compared them.

6 Skew on routes and port buffers
=================================

The tree builder reported 8 ps of skew on its own estimate, which became
47 ps on global routes. ``repair_clock_tree`` on the global routes brings it
to 33 ps. On the detailed routes it changed 471 cells and left the skew at
63.6 ps (derates included), so it was dropped there.

Sign-off's electrical check first failed on 198 ports that met logic with
no buffer between. The placement stage now runs ``buffer_ports`` (297
inputs and 174 outputs) and puts a buffer of its own on scan_en, which
the port buffers leave out under case analysis. Electrical then passed.

7 Not checked
=============

Sign-off ran only slack, clocks and electrical. Placement, routing, the
grid, IR drop and DRC were not run on this layout, and IR drop was not
looked at with the fillers. The SLVT share of the final netlist is 4.11 %
with the fillers and 6.55 % without them (stage 9), and no cell is outside
the approved list.
