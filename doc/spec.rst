.. ----------------------------------------------------------------------------
.. spec.rst  Moguer-SCE specification
.. ----------------------------------------------------------------------------

===========================
Moguer-SCE specification
===========================

1 Design
========

Moguer-SCE is the jagged-trace sumcheck engine of a zero-knowledge proving
accelerator. It is hardened as one flat block on ASAP7, restricted to the
foundry's approved cell list, and runs at 1.06 GHz at the slow corner
(SS, 0.63 V, 100 C). The chip carries 32 copies, each in a strip between
its trace DMA (on the south edge) and the transcript hash unit (on the
north edge).

The engine proves that a claimed value equals the sum over the dense index
i of q(i)·w(i). The slice q holds 4,096 base-field entries, tables of
unequal height packed end to end. For an entry in column c at row r,

   w(i) = eq_col(c) · eq_hi(r[11:6]) · eq_lo(r[5:0])

where the three factors are extension elements read from tables that the
host loads. Both q(i) and w(i) are zero at and beyond E, the end offset of
the last column of the slice, whatever the store and the tables hold.

Arithmetic is in KoalaBear, p = 2³¹ − 2²⁴ + 1 = 0x7F000001, and its
quartic extension F_p[X]/(X⁴ − 3). Element formats, loads, the transcript
order and the registers are given in the Moguer-SCE interface document.

1.1 Rounds
----------

The engine runs twelve sumcheck rounds over the twelve dense-index bits,
low bit first. Round j works on arrays V and W of 2·n entries, with
n = 4096 >> j pairs. Round 1 starts from V = q and W = w. A round has an
evaluate pass and a fold pass.

* Evaluate: g(0) = Σ V[2k]·W[2k] and
  g(2) = Σ (2V[2k+1] − V[2k])·(2W[2k+1] − W[2k]), sent as two beats.
* The receiver derives g(1) from its running claim and returns the
  challenge r_j.
* Fold: V'[k] = V[2k] + r_j·(V[2k+1] − V[2k]) and likewise W', written in
  place, low pairs first.

After the twelfth fold the final claim, V[0] then W[0], is sent.

Every lane sent is canonical, so a sum equal to p is sent as 0. Every
lane received as a field value has bit 31 ignored at the block's edge
(the load unit and the transcript unit), and its 31-bit value v is used
as v − p when it is p or more, so every value inside the engine is
canonical.

1.2 Segments and the cached product
-----------------------------------

A segment is a maximal run of dense indices below E with one column and
one row-high index r[11:6]. The weight generator keeps the cached product
P = eq_col(c)·eq_hi(h) of the current segment, so each weight costs one
extension product, w = P·eq_lo(r[5:0]). Index i opens a segment when
i < E and i = 0 or its column or r[11:6] differs from those of i − 1. A
pair can open at most two segments.

The load unit drops empty columns and stores each non-empty one with its
column number, so the translator steps from one stored entry to the next
without a bubble. Stored entry n holds {column number (bits 20:13), end
offset (bits 12:0)} of the n-th non-empty column. The slice ends at the
first stored entry whose column number is C or more, or after the last
stored entry. E is the end offset of the entry before it.

2 Schedule
==========

2.1 Passes and cycles
---------------------

The multiply array has MULTIPLIERS base-field multipliers (four by
default). At four it forms one coefficient of an extension product a
cycle, so an extension-by-extension product takes four issue cycles and a
base-by-extension product one. The table gives each pass at four
multipliers.

==================== ================================================ ========================= =============
Pass                 Per pair (2k, 2k+1)                              Products                  Cycles a pair
==================== ================================================ ========================= =============
Round 1 evaluate     w(2k), w(2k+1) = P·eq_lo; w(2k) written to       2 ext + 2 base,           10 + 4·s
                     weight word k, w(2k+1) to value word k;          and 1 ext per new P
                     g(0) += q0·w0; g(2) += (2q1−q0)(2w1−w0)
Round 1 fold         w0, w1 read back; q' = q0 + r1·(q1−q0);          1 base + 1 ext            5
                     w' = w0 + r1·(w1−w0); word k written
Rounds 2-12 evaluate g(0) += v0·w0; g(2) += (2v1−v0)(2w1−w0)          2 ext                     8
Rounds 2-12 fold     v' and w' with r_j; word k written in place      2 ext                     8
==================== ================================================ ========================= =============

Here s is the number of segments that the pair opens (0, 1 or 2). Pairs at
or beyond E take 10 cycles and produce zeros. The slice cycle count, as
CYCLES reports it (Moguer-SCE interface, section 6), is exactly

   slice_cycles = Σ_k (10 + 4·s_k) + 2048·5 + Σ_{j=2..12} 16·(4096 >> j) + K
                = 63,472 + 4·S + K

where S is the number of segments of the slice and K is the fixed overhead
of pipeline fill, drain and turnaround over the twelve rounds, given in
section 3.6. S ranges from 0 to 316, so a slice takes from 63,472 + K to
64,736 + K cycles.

At other multiplier counts the array issues the base multiplies of a pass
as one packed stream, MULTIPLIERS a cycle, with a partial sum for each
coefficient, so that the cycles of a pass scale as 4/MULTIPLIERS.

2.2 Evaluation latency
----------------------

From the last memory read of a round's evaluate pass to the first cycle
in which its g(2) beat is presented on tr_out takes at most 24 cycles, not
counting cycles in which tr_out_valid is high and tr_out_ready is low. In
round 1 the last pair's store word is read only after its weights are
formed, so only base products follow the last read. Counted as the
Moguer-SCE interface defines it (section 6), from the cycle after the read
up to and including the first presentation, the engine takes 16 cycles in
round 1 and 20 in rounds 2 to 12 (section 3.6). The engine records the
largest count of a slice in LATENCY; releases 1.1 and 1.2 record one
cycle less.

3 Micro-architecture
====================

3.1 Units
---------

Each unit is one module in one file. SRAMs, clock gates, clock muxes and
synchronizers sit behind wrappers. The table lists the units.

============================ =====================================================================
Module                       Content
============================ =====================================================================
moguer_sce                   Ports, unit wiring, scan ports (scan outputs tied low until stitching)
sce_pkg                      Field constants, widths, MULTIPLIERS
sce_apb_regs                 APB slave, registers, command and snapshot requests (pclk)
sce_sync                     Two-flop synchronizer
sce_reset_sync               Reset synchronizer
sce_cmd_handshake            Request and acknowledge with held data, both directions
sce_load_unit                pk stream into the store and the tables, modulo-p reduction
sce_entry_store              Four 256x128 macros, lane select
sce_index_translator         Prefix table, column and row tracking, segment lookahead
sce_weight_gen               Column-eq and row-eq tables, cached product, weight issue
sce_field_mul                One pipelined 31-bit modular multiplier with KoalaBear reduction
sce_mul_array                MULTIPLIERS field multipliers, operand routing, coefficient sums
sce_round_accum              g(0) and g(2) accumulators
sce_fold_unit                Differences, fold sums, write-back
sce_fold_buffer              Eight 256x128 macros, bank select, capture register (two instances)
sce_sequencer                Passes, rounds, command verdicts, locks, counters
sce_transcript               tr_in and tr_out buffers, challenge filter, message order
sce_sram_256x128             fakeram_256x128 wrapper
sce_sram_256x32              fakeram7_256x32 wrapper
sce_sram_64x256              fakeram7_64x256 wrapper
sce_clock_gate               Integrated clock gate cell wrapper
sce_clock_mux                Clock mux for the APB domain in scan mode
============================ =====================================================================

3.2 Multiply array
------------------

The array takes one issue a cycle. An issue is four base multiplies
a_l·b_l on lanes l = 0 to 3 and a mode. In sum mode the four products are
added into one coefficient; in lane mode each lane gives one coefficient.
Coefficient k of an extension product a·b is

   c_k = Σ_{i ≤ k} a_i·b_{k−i} + 3·Σ_{i > k} a_i·b_{k−i+4}

so its issue takes lane i as a_i times b_{k−i}, or 3·a_i times
b_{k−i+4}. The factor three is applied to the a operand before issue, and
the coefficients are issued in the order 3, 2, 1, 0. A base-by-extension
product is one lane-mode issue. Each issue carries a tag that names its
destination (cached product, weight, accumulator or fold result) and
coefficient, and the tag travels down the pipeline with the products.

The field multiplier computes a 62-bit product and reduces it with
2³¹ ≡ 2²⁴ − 1 (mod p) into 0 to p − 1. Its latency L is six cycles: two
carry-save stages, the 62-bit add, the fold tree, the 34-bit add, and the
last fold with one subtraction of p.

3.3 Round-1 evaluate pipeline
-----------------------------

Round 1 is software-pipelined. The slot of pair n issues the two
lane-mode accumulator products of pair n − 1, the cached products of pair
n + 4 and the eight weight issues of pair n + 2. A slot lasts 10 + 4·s
cycles for the s segments opened by the pair whose cached products it
forms, so the per-pair cycles are as in section 2.1 and every result is
ready well before it is used. The translator runs ahead of the issue.

Pair k's store word is read in the slot that issues its accumulator
products, after its weights have been written to the fold buffers. The
weights w(2k) and w(2k+1) are written to weight word k and value word k.

3.4 Fold buffers
----------------

Each buffer is eight 256x128 macros. Folded word k lies in bank k[10:8] at
address k[7:0]. A read is one cycle: macro access, eight-way bank select by
the registered bank index, and the capture register. The select masks
unselected banks, since a macro without chip enable drives no defined
output. Each macro is single-ported, so a bank does a read or a write in a
cycle. The slot of a pair reserves its read cycles and one write cycle for
an earlier pair's result, so reads and writes never meet on a macro.

In rounds 2 to 12 each pass reads the buffers staggered: V[2m] first,
then W[2m] with V[2m+1], then W[2m+1], which is the pass's last read of
the pair. The fold of pair m writes word m. Since m ≤ 2m and pairs go low first, a word is written only after
its last read in that pass. The next evaluate pass starts only after the
last fold write has completed.

3.5 Accumulators and the fold unit
----------------------------------

g(0) and g(2) are kept as four canonical coefficients each, updated by a
modular add in the cycle that a result arrives. They are cleared at the
start of each evaluate pass and sent after its last result. The fold unit
forms the differences (v1 − v0, w1 − w0, 2v1 − v0, 2w1 − w0) ahead of
issue and the fold sums v0 + r·(v1 − v0) after it.

3.6 Overhead
------------

K, the overhead of a slice over its per-pair cycles, is fixed by the
pipeline depths and does not depend on the slice's shape. With an array
latency A (multiplier latency plus the coefficient sum) it is

   K = 314 + 24·A

which is 482 cycles at A = 7 (a six-stage field multiplier and one sum
stage), the value of the RTL as built and of the reference model. The
evaluation latency, with the cycle of the first presentation counted, is
then 13 + A = 20 cycles in rounds 2 to 12 and 9 + A = 16 cycles in
round 1, as the bench measures at the macros and tr_out.

4 Memories
==========

The block holds 23 macros. The kit's fakeram views are typical-only, so
figures that rest on them are estimates. The table lists them.

================== ================= ===== ===================================================
Memory             Macro             Count Organization
================== ================= ===== ===================================================
Entry store        fakeram_256x128   4     Entry i at word i/4, lane i mod 4, macro word[9:8]
Prefix table       fakeram7_256x32   1     Entry n = {column (20:13), end offset (12:0)}
Column-eq table    fakeram_256x128   1     Word c = eq_col(c)
Row-eq table       fakeram7_64x256   1     Word a = {eq_hi(a), eq_lo(a)}
Value buffer       fakeram_256x128   8     Folded value k at bank k[10:8], word k[7:0]
Weight buffer      fakeram_256x128   8     Folded weight k, same mapping
================== ================= ===== ===================================================

The project has its own behavioral model of each macro for simulation,
since the kit's model ORs each write into the old word and the 64x256 macro
ships none. A model reads the old word on a write cycle and drives X on its
output after a cycle without chip enable.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The constraints name two clocks, clk at 943 ps and pclk at 5.0 ns, which
are asynchronous to each other. Uncertainty is 28 ps for setup and 8 ps for
hold on every clock in every mode.

The 1.2 GHz speed grade (``make GRADE=1g2``) runs clk at 833 ps at SS in
func mode, with the same design, outline, macro placement, power grid,
pins, port budgets in ps, uncertainty and derates, and the same 10 ns in
scan shift. Its constraints (constraints/func_1g2.sdc) differ from the
release's only in the period, since both read the functional mode from
one file. Its port-register skew is held to 5 % of its own period,
41.7 ps.

5.2 Crossings
-------------

Configuration crosses from pclk to clk as held data qualified by a
four-phase request and acknowledge (sce_cmd_handshake). The request line
passes through a two-flop synchronizer, and the command fields stay
unchanged from the request's rise until the acknowledge is seen. The
acknowledge carries the verdict and the snapshot figures back the same
way. Single-bit status crosses through two-flop synchronizers. Each domain's
reset state is synchronized into the other.

The APB side's copy of the core's reset lags the core by up to three pclk
edges, two for its synchronizer and one for a first flop that may settle
late. In revision 3 a request accepted while the copy is high waits in a
three-stage shift register (release_wait) and is raised on the first edge
that sees the copy low, or aborted with CORE_RESET on the third. By then
the core has left reset and seen the request line low, so it takes the
request and decides it from its own state. The slave sends one request a
transfer and waits for its answer, so no second request arrives while one
waits.

5.3 Resets
----------

Every flop resets synchronously, since ASAP7 has no scan flop with an
asynchronous reset. rst_n and presetn are asynchronous at the pins and are
each synchronized in their own domain by two flops; the synchronized
reset is asserted from the second edge after the pin falls and released
from the second edge after it rises.

The minimum low time of each reset is 30 ns. A reset must be seen by its
own domain, which takes three edges of its clock (up to 15 ns for pclk),
and by the other domain through its reset-state synchronizer, three
further edges of that clock (up to 15 ns). Two-phase requests in flight
then fall, since the core drops its acknowledge and the APB side drops its
request while the other is in reset. What each reset does alone is given
in the Moguer-SCE interface document, section 8.

5.4 Modes
---------

The table lists the modes.

====== ================================= ================================================
Mode   Held by case analysis             Clocks
====== ================================= ================================================
func   scan_mode = 0, scan_en = 0        clk 943 ps, pclk 5.0 ns
shift  scan_mode = 1                     clk 10 ns; the APB domain takes clk through
                                         sce_clock_mux; scan_en timed as an input
====== ================================= ================================================

All flops are scan flops in eight chains of equal length to within one
flop, stitched by location after a first global placement. Clock gates are
integrated clock gate cells with their test enable on scan_en.

6 Floorplan and clocking
========================

The outline is a 5:1 rectangle sized so that cell area plus macro area is
52% of the core at the first synthesis. It is fixed at RTL freeze. The
macro area is 31,400 um² (21 fakeram_256x128 of 16.72 x 84 um, one
fakeram7_256x32 of 8.36 x 42 um and one fakeram7_64x256 of 33.25 x 46.8 um).

The 23 macros stand upright in one row flush with the south core edge,
placed as back-to-back pairs (R0 and MY) so that the pins of two macros
face each channel. West to east the row holds the value buffer (banks 7 to
0), the entry store, the prefix and column-eq tables, the row-eq table and
the weight buffer (banks 0 to 7). Bank 0 of each buffer lies nearest the
center, where the later rounds read. A logic band runs along the north
edge. The multiply array, accumulators, fold unit, weight generator and
transcript unit lie at its center under the tr pins; the APB registers
and synchronizers lie at its west end.

Signal routing uses M1 to M7, and M8 and M9 carry power only. The grid
straps the M1 rails on M5 and M6, with M7, M8 and M9 above, and the
block's supply pins are M9 straps.

Every signal pin has a fixed position, so that neither a new netlist nor
a new placement moves it and the neighbours can be laid out in parallel
with the block. The table gives the pin plan. Positions are pin centres
from the die's lower left corner, along x on the north and south edges
and along y on the west edge, and rise with the order given. Each pin is
one rectangle on a routing track, touching its edge, as wide as the
layer's least width and as deep as its least area needs (0.024 x 0.084 um
on M4 and M5).

======== ====== ===== =========== ========== ===================================================
Group    Edge   Layer First (um)  Pitch (um) Order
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

The packed stream crosses the entry store on M5, over the macros' bodies,
which obstruct only M1 to M4. Its two halves stand over the store's two
pairs of macros and leave the channel between them to the pin escapes of
the two macros that face it. pk_valid and pk_ready close the bus at its
east end, nearest the load unit, which lies above the prefix and
column-eq tables east of the store.

On the north edge tr_in lies west of tr_out. The challenge register feeds
the fold unit and the multiply array at the centre of the band, and the
outgoing beats come from the round accumulators, which lie further east.
tr_out_ready enables all 128 flops of the outgoing head register, so it
stands at the middle of its bus with tr_out_valid and tr_out_last beside
it. tr_in_valid reaches single flags only, so the tr_in controls close
their bus at its east end.

Each edge keeps one layer, so that a neighbour meets every pin on the
same layer. The pitch is 8 tracks on the north edge, which keeps each
group of 130 pins within 50 um of its logic, 10 tracks on the south edge,
the most that lets 66 pins fit across a pair of macros, and 6 tracks on
the west edge, where 103 pins fit beside the logic band and stay 4 um
clear of the north-west corner. On the west edge clk stands at the band's
mid-height, in line with the clock trunk, between the APB request pins
below and the response pins above. The clock and reset group takes twice
the pitch, which sets the clock pins further apart from the buses.

clk enters on the west edge and runs as a buffered trunk along the strip
at mid-height on M6 and M7 with a wide rule, feeding leaf clusters. M6 and
M7 allow only widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um, so the
rule is 0.16 um wide with 0.072 um spacing; a rule of twice the least
width would be routed almost all as taper. Each SRAM clock pin has a
buffer of its own beside it, fed from the net above the nearest leaf of
the register tree, so the macro is clocked with that leaf's registers.
pclk has a small tree at the west end, below the clock mux.

The two macros of a back-to-back pair stand 0.072 um apart, since their M4
blockages reach their edges and count as wide metal.

7 Budgets
=========

7.1 Timing
----------

The table derives the main timing budgets at SS with a 943 ps period.

============================= =====================================================================
Path                          Budget
============================= =====================================================================
Fold-buffer read              943 − 28 uncertainty − 240 macro access − 30 setup − 20 skew = 625 ps
                              for bank select and up to 200 um of wire
pk port                       943 − 380 − 28 = 535 ps inside the block
tr port                       943 − 470 − 28 = 445 ps inside the block
APB port                      5000 − 2000 − 28 = 2,972 ps inside the block
============================= =====================================================================

The macro access figure is the typical view's 218 ps with a 10% derate.
At the 1.2 GHz grade's 833 ps, each budget inside the block is 110 ps
shorter: 515 ps for the fold-buffer read, 425 ps for the pk port and
335 ps for the tr port.

7.2 Latency
-----------

In rounds 2 to 12 the 24 cycles after the last buffer read cover the
capture register, transport to the array, operand preparation, the last
pair's eight issue cycles, the multiplier latency L, the coefficient sum,
the accumulate and the output register. In round 1 they cover the capture,
the differences 2q1 − q0, two lane-mode issues, L, the accumulate and the
output register.

7.3 Area
--------

The instance count is about 50,000, set mainly by the multiplier count,
which is chosen within 3 to 6 at the first synthesis to come nearest that
figure. The core area is derived from the first synthesis in section 6.

8 Compact derivative
====================

The compact derivative carries revision 2's function (ID 0x5CE00402) in a
smaller outline for the chip's next die. It is laid out anew through
every stage of the flow from the released RTL with revision 2's patches
applied to a copy, as the revision's own build does, and is built with
make VARIANT=compact. It is closed at 943 ps at SS with every limit of
the block, except that its die area is the compact outline's. Only the
floorplan differs from section 6, and this section gives what changes.

8.1 Outline
-----------

The outline is sized by the rule of section 6 at a starting utilization
of 60% instead of 52%, from the block's first synthesis: 7,421.1 um² of
cells and 31,401.3 um² of macros. The table compares it with the block.

================= ======================= =======================
Figure            Block                   Compact
================= ======================= =======================
Rows              447                     415
Die               625.050 x 125.010 um    581.850 x 116.370 um
Die area          78,137.5 um²            67,709.9 um² (−13.3%)
Core              620.730 x 120.690 um    577.530 x 112.050 um
Core area         74,915.9 um²            64,712.2 um²
Start utilization 51.82%                  59.99%
================= ======================= =======================

The core keeps the 2.16 um margin, so the macros' M4 pins stay on their
tracks.

8.2 Macro row and keep-outs
---------------------------

The row keeps the block's order, pairs, orientations, 12 um channels and
south-flush placement, and stands centred in the narrower core. Every
macro lies 21.6 um (400 sites) west of its place in the block. The row
runs from x = 28.242 to 553.912 um, so 26.08 um stay free at the west end
and 25.78 um at the east end, against about 47.5 um in the block. The
macros' top is at y = 86.16 um as in the block, and the logic band above
it is 28.05 um high against 36.69 um. The prefix table (top at 44.16 um)
and the row-eq table (top at 48.96 um) leave pockets of core open above
them, as in the block.

The halos (1.5 um beside and 1.08 um above and below each macro), the
soft blockages over the channels with their 4 um mouth into the band and
the 0.072 um gap inside each pair are the block's. The two free ends of
the row get soft blockages of their own from the core's south edge to
the macros' top. Cells that the global placer puts there, beside the
outer banks, draw the fold buffers' read data across those banks on M6
and through the south margin. Repair buffers may still be placed there.

8.3 Pins
--------

Every group keeps its edge, layer and order, and the pin shapes of
section 6. The table gives the plan.

======== ====== ===== =========== ========== =====================
Group    Edge   Layer First (um)  Pitch (um) Last (um)
======== ====== ===== =========== ========== =====================
tr_in    North  M5    253.596     0.384      303.132
tr_out   North  M5    386.412     0.384      436.332
pk_low   South  M5    211.980     0.480      242.220
pk_high  South  M5    257.004     0.480      288.204
apb_in   West   M4    86.316      0.240      97.356
clocks   West   M4    97.836      0.480      99.276
apb_out  West   M4    99.756      0.240      107.676
scan     West   M4    108.156     0.240      112.236
======== ====== ===== =========== ========== =====================

tr_in and the packed stream move west with the row, so each pk half
still stands over its pair of entry-store macros and tr_in over the
challenge register. tr_out stands as far east as the centre half of the
die allows (x = 145.46 to 436.39 um, pin shapes included). The outgoing
head register lies beside the round accumulators, east of the pins, and
does not follow the pins: with tr_out at the block's place relative to
the row it lay at x = 410 to 451 um, and with tr_out moved east it lay
at 428 to 491 um. tr_out_ready, which enables all 128 head flops, ends
up 120 um east of the die's centre, against 83 um in the block.

The west group keeps its order and the doubled pitch of its clock group
and gaps, at five M4 tracks (0.24 um) a pin instead of six. Its 103 pins
then take 25.92 um and stand beside the 28.05 um band, from 0.16 um
above the macros' top to 4.13 um below the north-west corner, as in the
block. clk is at y = 98.796 um, 1.4 um below the band's mid-height and
the trunk. At six tracks the group would take 31.10 um, and its lowest
18 pins would face the row's west end and share M4 tracks with the
address and control pins of value bank 7.

8.4 Routing across the band
---------------------------

Over the macros M1 to M4 are obstructed, so every east-west wire of the
strip runs in the band on M4 and M6, or over the macros on M6. M2 serves
the cells' own pins. The grid puts an M6 strap of VDD or VSS every 2.7 um,
each taking seven to eight tracks. The table gives the horizontal tracks
across the band's height.

========================== ============== ==============
Layer                      Block          Compact
========================== ============== ==============
M4 (0.048 um pitch)        765            585
M6 (0.064 um pitch)        574            439
M6 under straps            −102           −79
Total                      1,237          945
After the router's reserve 927            708
========================== ============== ==============

The router keeps 25% of each layer's tracks for detailed routing. Where
the strip is busiest, between the entry store's two pairs at x = 249 um,
the fold buffers' read and write buses, the packed stream's low half, the
store's write and read buses and the APB crossings need about 670 tracks
if each buffer's bank select gathers its banks before the data leaves it,
against 708. The global route is therefore expected to exceed the
reserved capacity at places while staying inside the layers' full
capacity, and detailed routing is judged by its violations. M6 over the
macro row adds 1,087 tracks for flows that the band cannot take.

8.5 Power grid and supply pins
------------------------------

The grid is the block's, with the same layers, widths, pitches and
offsets from the core's edge. M8 runs east to west along the whole strip
and M9 north to south. The M9 straps are the supply pins: 27 VSS straps
centred at x = 6.16 + 21.6k um and 27 VDD straps centred at
x = 16.96 + 21.6k um (k = 0 to 26), each 1.6 um wide, against 29 of each
in the block. A chip grid at a multiple of 21.6 um lands on every copy
that is placed on a 21.6 um step. The row's west end holds two VSS and
one VDD M9 strap, and its east end two VDD and one VSS, and all eleven
M8 straps cross both ends, so each end's rails reach both supplies
directly. The macros' M4 supply bars are picked up by M5 straps as in
the block. The same power flows through 13.6% less core and two fewer
pins of each supply, and the sign-off run gives the static drop of each
rail against its 3% limit.

8.6 Clock trunk
---------------

The clk trunk runs along the band at mid-height (about y = 100 um), on
M6 and M7 with the block's 0.16 um wide rule, and feeds leaf clusters as
in section 6. Every SRAM clock pin keeps its own buffer. The shallower
band puts every register of the band within 14 um of the trunk's line,
against 18 um in the block. The pockets above the prefix and row-eq
tables, and those tables' clock buffers, lie up to 57 um below the
trunk and are reached by their own branches, as in the block.

8.7 Placement density
---------------------

Cells and macros take 59.99% of the core at the start, and the cells
alone 11.5%. Outside the macros, the halos and the soft blockages of the
channels and the row's ends, about 16,700 um² of core stay free, against
31,100 um² in the block. The block's 8,600 um² of cells after
timing-driven placement need 51% of it, against 28% in the block, and
the band carries most of them. The placement target density stays 0.62.

8.8 Timing budgets
------------------

The period and the port budgets are the block's (section 7.1). The table
recomputes the parts that depend on geometry.

============================= =====================================================================
Path                          Budget and wire
============================= =====================================================================
Fold-buffer read              625 ps for bank select and wire, as in section 7.1. The row's length
                              and the banks' places in it are unchanged, and the band's bottom is
                              at the same height, so no read wire is longer than in the block
                              (up to 200 um)
pk port                       535 ps inside the block. The pins stand under the entry store as in
                              the block, and the wire to the load unit crosses the 84 um macro
                              row as before
tr port                       445 ps inside the block. A north pin is at most 30 um above the
                              band's lowest row, against 39 um in the block. tr_out_ready lies up
                              to 38 um further east of the logic's centre than in the block, and
                              its paths to the head register and the sequencer are followed by
                              the records
APB port                      2,972 ps inside the block, unchanged
============================= =====================================================================

9 Wide-memory derivative
========================

The wide-memory derivative carries revision 2's function, registers, ID
(0x5CE00402), schedule and cycle counts with each fold buffer on four
fakeram7_256x256 macros instead of eight fakeram_256x128, so that the
block holds 15 macros instead of 23. It takes the block's place in the
strip: the block's outline (die 625.05 x 125.01 um), the pin plan of
section 6 and the block's M9 supply pins, so that its abstract's pins
equal release 1.1's. Every functional port behaves as revision 2's in
every cycle. The entry store, prefix, column-eq and row-eq tables are
unchanged. It is built with make VARIANT=wide from revision 2's patched
sources and the derivative's own modules, laid out anew through every
stage, and closed at 943 ps at SS with every limit of the block. This
section gives what changes.

The kit's views of fakeram7_256x256 (33.25 x 84 um, 523 signal pins on
its west face on M4, no write mask) are typical-only and give it the
timing and clock energy per edge of fakeram_256x128, so every figure
below that rests on them is an estimate.

9.1 Buffer organization
-----------------------

Folded word k lies in macro k[10:9] at address k[8:1], in half k[0]: the
low half (bits 127 to 0 of the macro word) holds the even word and the
high half (bits 255 to 128) the odd word. The fold unit's interface to
the buffer is revision 2's, with one signal added that marks the write of
a pass's last word.

* Read. A read stays one cycle: macro access, an eight-way select over
  the four macros and two halves by the registered macro index and half,
  and the 128-bit capture register. Each 128-bit word is read in the
  cycle in which revision 2 reads it, so the 128-bit bus to the centre
  and every read cycle are kept. The select masks the macros that were
  not read, since a macro without chip enable drives no defined output.
* Write. A write carries the whole 256-bit word, since the macro has no
  write mask. An even word is held in a 128-bit holding register beside
  its buffer and written with the next odd word, in that word's write
  cycle. The bus drives the high half of the data input. The low half
  selects the holding register, or the bus for a lone even write: the
  write of a pass's last word when that word is even. Round j's passes
  have 4096 >> j pairs, so the only lone even write is round 12's single
  word, written at once with the bus in both halves. A write of an even
  word that is not lone enables no macro.
* Conflicts. Revision 2 writes a buffer only in a cycle in which it does
  not read it, so a macro never sees a read and a write in one cycle.
  Odd and lone writes keep those cycles, and even writes use no macro.

The new macro has a wrapper (sce_sram_256x256) like the others, and the
project's own model of it, which replaces the whole word on a write,
reads the old word in a write cycle and drives X after a cycle without
chip enable. The kit's model ORs a write into the old word, which would
corrupt the paired write.

In-place folding, low pairs first, still holds. In rounds 2 to 12 pair m
reads words 2m and 2m + 1, which are macro word m, and the fold of pair
m writes word m. Macro word j is written once, in the write cycle of
word 2j + 1, with words 2j and 2j + 1 of the new pass. It is read only by
pair j of the pass, and pairs go low first with a pair's reads before
its result, so pair j (j ≤ 2j + 1) has read both old halves before the
write of pair 2j + 1. The holding register is free again before the next
even write, which follows the odd write of its own pair, and with an even
pair count no word is left held at the end of a pass.

In round 1 pair k reads word k and writes word k in the fold pass (the
evaluate pass writes words k of both buffers with the weights). For an
even k the new word waits in the holding register, so macro word k/2
still holds the old word k + 1, which pair k + 1 reads before its result
and therefore before word k + 1's write, which writes both halves. In the
evaluate pass nothing reads the buffers, and every word of both buffers
is written before the fold pass reads it.

9.2 Resets and scan
-------------------

A core reset ends a running slice. An even word held at that moment is
never written, and the macro word keeps its old content. This is not
seen at any port: the interface keeps memory content after a core reset
but no longer valid, and the next slice's round-1 evaluate pass writes
every word of both buffers before any read. The holding registers carry
no reset, like the capture register and the fold unit's data registers,
and each is loaded by the even write of its pair before the odd write
uses it. An APB reset alone does not reach the core domain, so a slice
and its held words go on.

The holding registers are ordinary core-domain flops. They are swapped to
scan flops and stitched into the eight chains by location as every other
flop. The chains grow by about 32 flops each, to 1,298 or 1,299 flops
against 1,266 or 1,267 in revision 2, and chip test shifts accordingly.
The macros stay outside the chains as in the block.

9.3 Floorplan
-------------

The row keeps the block's order with one macro for two banks: the value
buffer (macros 3 to 0), the entry store, the prefix and column-eq tables,
the row-eq table and the weight buffer (macros 0 to 3), south-flush, in
back-to-back pairs (R0 and MY) with pins facing the channels, and macro 0
of each buffer nearest the centre. The entry store keeps its x from the
block, at 231.930 um, because the kept pk pins stand over its two pairs
with 1.1 to 1.7 um to spare, and the row is built outwards from it, east
of the store in the block's places up to the weight buffer.

Each channel is sized from the signal pins that face it against the
vertical tracks that the block's busiest channel used: 534 pins ran 97%
of the usable tracks of a 12 um weight-buffer channel, about 46 a micron
after the router's reserve.

============================ =========== ====== ===========
Channel                      Facing pins Width  Use
============================ =========== ====== ===========
Value macro 2 to macro 1     1,046       23.5   97%
Value macro 0 to store       790         17.7   97%
Store 1 to store 2           534         12.0   97%
Store 3 to prefix table      342         12.0   62%
Column-eq to row-eq table    788         12.0   143%
Row-eq table to weight 0     523         12.0   95%
Weight macro 1 to macro 2    1,046       23.5   97%
============================ =========== ====== ===========

The channel between the column-eq and row-eq tables is the block's. Its
row-eq pins escape into the open pocket above the 46.8 um tall table, so
its count alone does not predict its use. The 23.5 and 17.7 um widths
are scaled from the one measured channel, and the trial global route
judges each channel.

The widths are snapped to the site grid westward and eastward from the
store. The table gives the row. The row's free ends are then 55.3 um at
the west and 60.7 um at the east, against 47.5 um in the block, and the
soft blockages over the channels and their 4 um mouths and the halos are
the block's. The 33.25 um macro is not a whole number of sites, and 617
sites would leave 0.068 um, under M4's wide-metal spacing, so the two
macros of a buffer pair stand 0.122 um apart.

=========================== ======== ======== ===========
Macro                       x (um)   Facing   Channel east
=========================== ======== ======== ===========
Value macro 3               57.456   West     (pair)
Value macro 2               90.828   East     23.504
Value macro 1               147.582  West     (pair)
Value macro 0               180.954  East     17.726
Entry store 0 to 3          231.930  as block 12.0
Prefix, column-eq, row-eq   322.974  as block 12.0
Weight macro 0              405.432  West     (pair)
Weight macro 1              438.804  East     23.504
Weight macro 2              495.558  West     (pair)
Weight macro 3              528.930  East     --
=========================== ======== ======== ===========

The logic band (36.69 um), the grid of section 6 with its M9 supply
pins, the clock trunk on M6 and M7 with its wide rule, the SRAM clock
buffers and the placement density of 0.62 are the block's. The macros'
area is 31,273.6 um² against 31,401.3 um², so the outline starts at
51.65% with the block's first synthesis, plus the holding registers.

9.4 Timing budgets
------------------

============================= =====================================================================
Path                          Budget and wire at 943 ps
============================= =====================================================================
Fold-buffer read              943 − 28 uncertainty − 240 macro access − 30 setup − 20 skew = 625 ps
                              for the half and macro select and wire. A buffer spans 157 um
                              against 170 um in the block, so no read wire is longer
Fold-buffer write, bus        943 − 28 − 20 skew − 60 macro setup = 835 ps from the fold unit's
                              result register through the half select to the data pins of the
                              far macro, up to about 300 um
Fold-buffer write, held word  835 ps from the holding register through the select; the register
                              lies beside its buffer
Macro pin hold                About 50 ps at each corner on the macros' M4 pins, as in the block,
                              met by the flow's hold repair
Ports                         Section 7.1, unchanged with the pin plan
============================= =====================================================================

9.5 Expected figures
--------------------

* Power (estimate, from the typical views): each fakeram_256x128 takes
  2.69 pJ a clock cycle whatever its enable and 0.129 mW of leakage, so
  eight fewer macros save about 24 mW on the workload at 943 ps. The
  data pins' internal power does not go with them, since the wide macros
  take the same bits, so the saving is expected between about 24 mW and
  at most about 41 mW. The sign-off run measured 47.0 mW less in the
  macros (136.17 against 89.16 mW, run wd-01 in Moguer-SCE runs). Of it,
  24.0 mW is the specification's flat 3 mW for each of eight fewer
  macros, 22.0 mW the views' clock energy and 1.0 mW their leakage, with
  almost no change in pin power. Half the saving thus follows from the
  flat 3 mW a macro, which gives the 256x256 macro the power of the
  256x128. The estimate above left the flat figure out, and the
  measured saving lies above it for that reason alone.
* Static IR drop (estimate): the same grid carries less power, and the
  saving lies in the buffers' parts of the row, so each rail's drop is
  expected no higher than revision 2's 1.23% and 0.97%. The worst drop
  may lie in the band, and the sign-off run gives the figure.
* Cells: the two holding registers add 256 flops with their load enables
  and their selects 256 two-input multiplexers, about 110 um² and 1.5% of
  the cell area, with hold buffers on the short paths from the holding
  registers to the macros' data pins. The address and enable logic of
  four fewer macros a buffer goes.
* Latency 20 cycles and 64,834 cycles a slice on the workload, as in
  revision 2, since no read or write cycle moves.

10 Low-power derivative
=======================

The low-power derivative carries revision 2's function, registers, ID
(0x5CE00402), schedule and cycle counts with a clock gate in front of
every SRAM macro, so that a macro is clocked only in its access cycles.
It takes the block's place in the strip: the block's outline (die
625.05 x 125.01 um), the pin plan and macro row of section 6 and the
block's M9 supply pins, so that its abstract's pins equal release 1.1's.
Every functional port behaves as revision 2's in every cycle. It is built
with make VARIANT=lowpower from revision 2's patched sources and the
derivative's own modules, laid out anew through every stage, and closed
at 943 ps at SS with every limit of the block and a goal of its own: at
most 110 mW on the workload at TT. This section gives what changes.

10.1 Where the power goes
-------------------------

Revision 2 draws 167.97 mW on the workload at TT (sign-off of release
1.3). The table splits it by the parts that sign-off's power report
gives for the final netlist.

============================================ ========= =========================================
Part                                         mW        Source
============================================ ========= =========================================
Macros, assumed for static drop              69.00     The specification's 3 mW for each of 23
Macros, clock energy in the views            63.94     1.345 pJ on each clock edge, any enable
Macros, leakage in the views                 2.96      128.9 uW a macro
Macros, pins                                 0.26      Transitions at data, address and control
Clock network (standard cells)               6.12
Sequential cells                             15.10
Combinational cells                          10.59
============================================ ========= =========================================

The workload is the locked bench's workload run at 943 ps: the loads,
then one slice, 67,378 clock edges in all, of which the slice takes
64,834 cycles by its CYCLES register. Sign-off's power item reads the
final netlist's activity over that whole run at TT, every net included,
so the gated macro clocks are counted as they toggle.

The views charge their clock energy on every rising and every falling
edge at clk, whatever ce_in is. The 16 fold-buffer macros run behind the
datapath clock gate, 64,894 of the run's 67,378 edges, and take 43.9 mW
of it, and the other seven macros run on every edge and take 20.0 mW. A macro is accessed in a few per cent of its cycles. The table
gives the accesses of the bench's workload run on revision 2 (one slice,
67,378 core clock edges), counted at each macro's own clock edge with its
chip enable high.

================ ====== ============= ====== ====== ========
Memory           Macros Edges a macro Reads  Writes Accesses
================ ====== ============= ====== ====== ========
Entry store      4      67,378        4,096  1,024  5,120
Value buffer     8      64,894        10,236 6,143  16,379
Weight buffer    8      64,894        10,236 6,143  16,379
Prefix table     1      67,378        207    206    413
Column-eq table  1      67,378        220    256    476
Row-eq table     1      67,378        4,316  64     4,380
All              23     1,509,950     29,311 13,836 43,147
================ ====== ============= ====== ====== ========

Bank 0 of each fold buffer takes the most (4,347 accesses), and banks 4
to 7 the fewest (1,280 each). The entry store and the tables are written
during the loads, before the slice. Clocked only in these cycles, the 23
macros would take 1.83 mW of clock energy in place of 63.94 mW.

10.2 Macro clock gates
----------------------

Each SRAM wrapper (sce_sram_256x128, sce_sram_256x32, sce_sram_64x256)
puts a macro clock gate between its clock input and the macro's clk. The
gate's enable is the macro's chip enable, whose net still drives ce_in,
and its test enable is scan_en, as for every clock gate of the block
(section 5.4). The wrappers take scan_en as a new input, passed down
from the top through the entry store, the fold buffers, the index
translator and the weight generator. The fold buffers' macros keep the
datapath clock gate ahead of their own.

The gate drives the macro's clock pin alone, 25 fF and about 31 fF with
its wire,
so it has a wrapper of its own (sce_macro_clock_gate) with a cell sized
for that pin, in place of the datapath gate's ICGx1. The table gives the
candidates from the approved list, timed at that load from the SS and TT
views with a 30 ps clock transition at CLK, against the leaf-sized
buffer that the block places beside each macro clock pin (section 6).

====================== ======== ======= ======= ============ ==========
Cell                   Delay SS Slew SS Slew TT ENA setup SS Area (um²)
====================== ======== ======= ======= ============ ==========
ICGx1_ASAP7_75t_R      219.8    441.2   271.8   --           0.262
ICGx5_ASAP7_75t_R      76.3     96.7    60.9    68.9         0.321
ICGx5_ASAP7_75t_L      59.3     79.3    52.3    52.3         0.321
ICGx6p67DC_ASAP7_75t_L 41.9     58.3    38.0    87.1         0.700
ICGx8DC_ASAP7_75t_R    50.3     60.3    37.8    116.6        0.700
ICGx8DC_ASAP7_75t_L    38.6     49.6    32.4    87.1         0.700
BUFx4_ASAP7_75t_L      71.7     97.5    64.2    --           0.102
BUFx6f_ASAP7_75t_L     47.8     65.9    43.6    --           0.146
BUFx12f_ASAP7_75t_L    35.2     38.7    27.0    --           0.262
BUFx16f_ASAP7_75t_L    35.4     33.3    23.8    --           0.321
====================== ======== ======= ======= ============ ==========

Times are in ps at 31 fF: the delay is CLK to GCLK (A to Y) rising with
a 30 ps clock transition, the slew the worst output transition with a 30
or 50 ps clock transition, and the setup that of a rising ENA. The values
are the views' tables, interpolated and checked against the timer.

The gate is ICGx8DC_ASAP7_75t_L. It is one of two cells on the approved
list whose slew at the macro pin stays within 60 ps at every corner, with
8.7 ps more margin than ICGx6p67DC. The 60 ps is sign-off's clock slew
limit, which sign-off judges at registers' clock pins at TT; the
constraints give no clock transition limit, so the project's clock slew
check holds every register, gate and macro clock pin to it at every
corner and in both modes. The block's own macro clock buffers are not
held to it at SS: a BUFx4 gives 97.5 ps there at 31 fF. Its delay is
within 3.4 ps of the BUFx12f and BUFx16f that release 1.1's tree put at
11 of the 23 macros, and within 10 ps of the BUFx6f at eight more. No RVT or non-DC cell meets
the slew at SS. It is the LVT flavour, which is also the first fix for
the enables (section 10.4): its ENA setup is 87.1 ps at SS against 116.6
ps in RVT. Its costs are 0.70 um², 5.7 to 6.8 fF at its clock pin (SS to
FF) and 10 nW of leakage at TT.

A gated macro sees a rising edge exactly in its access cycles. Its
rd_out keeps the word of its last access (a write reads the old word of
its address) until its next access, and the
capture registers, unchanged from revision 2, load only in the cycle
after a read, so they never take a held word. The project's macro models
drive X on rd_out after a clocked cycle without chip enable. Behind a
gate that cycle no longer exists, so the X no longer fires. Nothing is
lost by that: revision 2's capture logic already masks every macro that
was not read in the cycle before (section 3.4 gives the fold buffers'
select), and the entry store's lane select and the three tables' capture
registers load only in the cycle after a read, so the X never reached a
register there either. The lockstep run shows it: it simulates revision
2 and the derivative apart under every run of the locked bench, records
every output port at both edges of its clock, and compares the two
records.

The gate's latch follows ENA or SE while CLK is low. Every chip enable is
decoded from registers that reset synchronously, so the latch is known
from the first low phase after the synchronized reset takes effect, the
third clock edge after rst_n falls. Before that, from power-up, a macro
may see unknown edges with unknown enables and addresses, where revision
2's macros saw known edges with unknown enables. Either way the memory
content is not valid after a core reset (Moguer-SCE interface, section
8). In scan shift scan_en opens every gate, so the macros see every shift
edge as in the block, and they stay outside the chains. In capture the
gates follow the chip enables. A gate drives only its macro, so scan
does not test its latch or enable: a stuck gate shows only in a
functional pass over the memories in chip test.

10.3 Clock structure
--------------------

Each gate takes the place of the buffer beside its macro's clock pin. It
is placed and fixed beside the pin at the floorplan stage, found by
query. Before the clock trees are built, the macros' clock pins come off
the gates' outputs, as they come off their nets in the block, and the
gates stay on their clocks. The tree builder takes each gate's clock pin
as a sink like a register's, on the core clock's tree for the entry store
and the three tables and on the datapath clock's for the fold buffers,
and gives it a leaf within the tree's slew and skew targets. Once the
trees stand, each macro goes back onto its gate's output, with no buffer.
The macro is then clocked one gate delay after the registers of its
leaf.

The plan first hooked each gate onto the net that feeds its nearest
leaf, as the block hooks its macro clock buffers, so that the macro would
be clocked with that leaf's registers. Those nets drive 3 to 20 leaf
buffers across up to 90 um, and at the gates' clock pins they reached up
to 89 ps at SS and 80 ps at TT, over the 60 ps limit (Moguer-SCE runs, run
lp-01). The block's buffers there are not held to the limit. On a leaf,
every gate's clock pin stays within it.

With gated macros every clock gate, the datapath gate included, passes
the walk that gives the tree's upper nets the trunk's layers and rule, so
the datapath tree's upper nets take the rule too. A trunk net that feeds a
clock gate is driven by the root buffer's size. On the tree builder's
own net the datapath gate's clock pin read 66 ps at SS, and 61 ps with
the rule alone (runs lp-02 and lp-03).

The budgets of section 7.1 are derived again with the gate's delay
between the macro's clock and its leaf's. The table gives them at SS
with a 943 ps period, and the hold need at FF.

============================= =====================================================================
Path                          Budget
============================= =====================================================================
Macro read                    943 − 28 uncertainty − 240 macro access − 30 setup − 20 skew − 38.6
                              gate = 586 ps for the bank select, the capture and wire
Macro chip enable at the gate 943 − 28 − 87.1 latch setup = 828 ps from the leaf's edge, against
                              943 − 28 − 50 = 865 ps at ce_in in the block: 37 ps less
Macro address and data        943 − 28 − 50 setup + 38.6 gate = 904 ps, 39 ps more than the block's
Macro input hold              About 50 ps at each corner on the macros' M4 pins, plus the gate's
                              20.3 ps at FF: about 70 ps, met by the flow's hold repair
============================= =====================================================================

10.4 Enable timing
------------------

The chip enable now also ends at the gate's latch. It is timed at the
gate's clock pin, on the leaf with the registers, and the latch's setup
at SS is 87.1 ps for a rising ENA (63.5 ps falling) in the chosen view,
against the macro's 50 ps at ce_in. An enable path therefore loses about
37 ps against revision 2, where ce_in was timed at a macro clocked with
its leaf's registers. The longest are the outer banks' read and write
enables, decoded from the fold unit's pass and count registers, and the
entry store's write enable during a load. In release 1.1's layout their
worst slack at ce_in at SS is +159.7 ps (the row-eq table's read
enable, from the weight generator's fetch flag), then +161.6 ps (weight
buffer bank 4, from the fold unit's pass register) and +247.7 ps at the
entry store, so the gates are expected to leave over +100 ps. On the
plan's first structure, with the gate a level above the leaf, the loss
was the block's buffer delay plus 37 ps and the estimate +53 ps. The
derivative has no 1.2 GHz grade.

If they fall short, the fixes are taken in this order: the LVT gate,
whose setup and delay are shorter (taken from the start for the slew); a
one-hot macro select decoded one cycle earlier at its source and
registered, so that each enable leaves a flop; and useful skew on the gate's feed, a delay cell ahead of the
gate's clock pin, which gives the enable that much more time and takes
it from the macro's read path, whose budgets are then derived again. A
cycle of latency is never added, since every port must behave as
revision 2's in every cycle.

10.5 Expected figures
---------------------

* Power (estimate, from the typical views): the macros' clock energy
  falls from 63.94 mW to about 1.83 mW and the gates take about 0.1 mW,
  so the workload is expected to draw about 105.5 mW at TT, 37% less
  than revision 2 and about 4.5 mW inside the goal. The sign-off run
  measured 105.11 mW, of it 1.84 mW of macro clock energy and 0.03 mW in
  the gates (Moguer-SCE runs, run rel-1.6lp). The 69 mW
  assumed for the macros and their 2.96 mW of leakage stay. The
  standard cells' parts are expected about 0.4 mW under revision 2's:
  the 23 macro clock buffers (about 0.5 mW) go and 23 gates come, whose
  clock pins toggle in every cycle but whose outputs switch only in
  access cycles, and no data path changes.
* The views' clock energy ignores ce_in, while a compiled SRAM stops its
  own internal clock while deselected. On real macros the saving is
  therefore each macro's deselect clock power from its datasheet, which
  the fakeram views do not give, and may be far smaller than the
  estimate above.
* Static IR drop (estimate): the grid carries less power in the row and
  the same in the band, so each rail's drop is expected no higher than
  revision 2's 1.23% and 0.97%. The sign-off run measured 1.03% and 0.64%.
* Cells: 23 gates in place of 23 clock buffers, and a few hold buffers
  if the later macro clock needs them. The chip enables gain a load each.
* Latency 20 cycles and 64,834 cycles a slice on the workload, as in
  revision 2, since no read or write cycle moves.
