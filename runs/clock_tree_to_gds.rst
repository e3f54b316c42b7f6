==========================================
Clock tree, routing and GDS: the first runs
==========================================

The placed block (stage 6) was taken through the clock tree, global route,
detailed route and finish stages to ``final.def`` and ``final.gds``. The
stages time five scenes (func at SS, FF and TT, shift at SS and FF) and
repair setup and hold in all of them. Stages 7 to 10 take 5 min 28 s on
8 threads, and the GDS merge 43 s more.

1 Result
========

The table lists the figures of each stage of the last run. Setup is func
at SS, hold is func at FF. Clock figures are the arrivals midway between
early and late at the rising-edge registers of clk at SS, and port skew is
the largest distance of a register on a pk or tr path from their mean.

============== ====== ====== ====== ===== ======== ===== ======= ====== ======
Stage          Time   Setup  Hold   Skew  Insertion Port Overflow DRC    Area
               (s)    (ps)   (ps)   (ps)  (ps)     (ps)                 (um²)
============== ====== ====== ====== ===== ======== ===== ======= ====== ======
7 clock tree   73     +22.8  +15.0  19.4  347–366  9.1   –       –      40,158
8 global route 119    −36.5  +15.0  33.8  478–512  11.7  0       –      40,395
9 detail route 94     +5.4   +15.0  45.1  393–439  14.6  –       0      40,429
10 finish      42     +5.4   +15.0  45.1  393–439  14.6  –       0      40,429
============== ====== ====== ====== ===== ======== ===== ======= ====== ======

Global route left no gcell edge over its full capacity. 457 edges stand
over the capacity that the 0.25 adjustment leaves, by at most 3 tracks, in
the multiply array at the middle of the logic band. Setup at global route
is 54 ps worse than on the extracted wires of stage 9, as the global-route
estimate prices every wire long. Utilization is 54 %, with 60,086 cells,
289 clock buffers, 10,225 taps and 1,046,976 fillers.

The worst setup paths at SS run from scan_in to the SI pins of APB
registers (+5.4 ps). In func mode they are held by the crossing bound of
one core period, which counts the latency of the input's reference
register but none at the capture side, and the hold buffers that shift
mode needs on them take the rest. The worst register path is in the
multiply array at +17.8 ps.

2 SRAM clocks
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

3 Macro pairs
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

4 Trunk rule
============

A rule of twice the least width was written almost all as taper (5,184 um
of 59 nets), because M6 and M7 allow only 0.032, 0.16, 0.288, 0.416 and
0.544 um. The trunk rule is now 0.16 um wide with 0.072 um spacing, and
8 um stays taper. The 59 trunk nets then carry more capacitance than the
tree builder priced, and the insertion at SS rose from 371–419 ps to
393–439 ps on extracted wires.

5 Skew on routes
================

The tree builder reported 8 ps of skew on its own estimate, which became
47 ps on global routes. ``repair_clock_tree`` on the global routes brings it
to 34 ps. On the detailed routes it changed 471 cells and left the skew at
63.6 ps (derates included), so it was dropped there.

6 Not checked
=============

The shift-mode figures are in the stage reports but not in the table. The
figures here are the flow's own. Sign-off was not run on this layout in
full, and IR drop was not looked at with the fillers. The SLVT share of the
final netlist is 3.05 % with the fillers and 5.57 % without them.
