.. ----------------------------------------------------------------------------
.. wide_01.rst  Wide-memory derivative, plan review to sign-off
.. ----------------------------------------------------------------------------

=====================================================
Run wd-01: the wide-memory derivative's first layout
=====================================================

The wide-memory derivative is revision 2 with each fold buffer on four
fakeram7_256x256 macros (``make VARIANT=wide``, Moguer-SCE specification,
section 9). Its sources are revision 2's patched sources with the
derivative's own fold buffer, the new macro's wrapper and a write-last
flag from the fold unit, all in variant/wide. Run wd-01 went from
synthesis to GDS at eight threads in the block's outline, with the
block's pin plan and grid. Its figures below are the flow's own at SS in
func mode, with hold at FF, unless the sign-off command is named.

1 The plan and its review
=========================

The plan was written as section 9 of the specification before the RTL
and then reviewed, first by its authors (W1 to W4) and then by a
reviewer who had no part in it (W5 to W13, Moguer-SCE design review,
section 5). None of the new findings changed the layout. W8 corrected
the pass length in the text (4096 >> j pairs in round j, so the lone
even write is round 12's word 0), W9 the pair gap (0.122 um), W7 the
channel table and W12 and W13 the estimates. W6 asked for soft
blockages over the row's free ends, as in the compact derivative. They
were not added: the free ends are 55.3 and 60.7 um wide, against 26 um
in the compact, and the global route below left them clean.

2 Synthesis and placement
=========================

Synthesis at 943 ps gave 52,513 instances (52,498 cells and 15 macros),
2,207 more than revision 2's reference synthesis (50,306), with 10,386
flops against 10,136 and an SLVT share of 5.66%. The holding registers
and their selects account for about 512 cells. The rest is the
synthesis' own mapping of a different netlist, which changed cell
choices across the design, as its cell counts by type show.

The floorplan placed the row as planned (specification, section 9.3),
to the site: value macros at x = 57.456, 90.828, 147.582 and
180.954 um, the entry store at 231.930 um as in the block, and weight
macros at 405.432, 438.804, 495.558 and 528.930 um. The floorplan check
passed with the derivative's targets (store x, channel widths 23.504,
17.726 and 12.008 um, orientations, pk pins over the store's pairs),
and each of its nine bad cases failed it, among them a store macro moved
by one site and an outer value pair moved 2 um into its channel. The
released floorplans of the block and the compact came out of the
changed floorplan script bit for bit.

Placement met timing at +53.4 ps after repair (ideal clocks) and 54.1%
utilization. The eight scan chains hold 1,298 or 1,299 flops.

3 Global route
==============

After the clock tree and its repair the global route kept +30.1 ps of
setup and +15.0 ps of hold at FF. It went over the router's 25% reserve
on 657 gcell edges, all within the layers' full capacity, against 171 in
release 1.1 and 937 in the compact. The router's congestion report lists
607 of them:

- 602 horizontal edges in the band, from x = 175 to 475 um, most of
  them over the entry store and the tables (x = 250 to 400 um);
- 1 horizontal and 3 vertical edges over the macro row, none in a
  channel between buffer macros, and none at the row's free ends.

.. image:: wide_congestion_wd01.png
   :width: 900

Red marks horizontal, blue vertical overflow, darker for more tracks;
the macros are drawn in outline and the band lies at the top. The 23.5
and 17.7 um channels, which carry 1,046 and 790 facing pins, stay clean,
which covers W1 and W7. The band's overflow lies where the datapath
crosses the centre, as in the block, and is about one track at each
edge. The worst paths at global route were the multiply array's issue
paths (+30.1 ps), as in the block.

4 Detailed route and finish
===========================

The detailed router left no violation, and the ECO stage on the
sign-off extraction finished at +55.0 ps of setup and +16.0 ps of hold
at FF on the flow's extraction. ``make VARIANT=wide path-classes`` gave
each class's worst path on the final layout, beside release 1.1's:

========================== ========== ===========
Class                      wd-01 (ps) Release 1.1
========================== ========== ===========
tr_out_ready to head       +60.1      +110.4
tr_out_ready to stall      +55.0      +78.5
tr_in_data to beat         +128.5     +136.5
tr_out_data out            +95.8      +124.8
burst slot to issue        +88.5      +118.8
weight difference          +73.1      +82.4
multiplier level 5         +56.2      +80.3
SRAM reads                 +127.2     +129.2
========================== ========== ===========

No fold-buffer read or write path is among the worst. The SRAM read
class ends at the prefix table, as in the block.

5 Sign-off and own checks
=========================

The first sign-off run of wd-01 (``make VARIANT=wide signoff``) gave
"SIGNOFF FAIL moguer_sce_wide: 28 passed; failed: crossings, faults,
record". Each failure had its own cause:

- crossings: the configuration, taken from the compact's, listed scan
  chains ending on APB registers and on held command fields. In this
  layout five chains end on APB registers and none on the command
  handshake, so the entry's second name matched nothing, which the
  command fails. The entry now names the APB registers alone.
- faults: the scan-shift and reset checks compiled the released
  tb/models, whose 256x128 model lacks the read probe that the new
  256x256 model counts into, and gave no verdict without the fault. The
  checks of a revision or derivative now read its own sources' models.
  The make target's own scan-shift and reset checks had failed the same
  way.
- record: no row of moguer_sce_wide stood in runs/signoff.csv yet. The
  release run writes it.

A run of the two checks alone on the same layout (``signoff run ...
--only crossings,faults`` in a folder of its own) then passed both: 13
of 13 and 4 of 4 items. The own checks, rerun after the fix, passed:
scan shift through all eight chains of the final netlist (10,918 bits
compared), reset X on the RTL and the final netlist, the list check on
five netlists (0 outside the list, SLVT 2.88 to 5.66%), the floorplan
check, the view check (35 of 35) and the abstract pin comparison (496
pins, two of them supplies, and the outline equal to release 1.1's).

The sign-off figures of wd-01 are in the table, and the release run
rel-1.5w rebuilt this layout from a clean checkout (Moguer-SCE runs).

=========================== ==================================
Figure                      wd-01, sign-off
=========================== ==================================
Setup, func SS, TT, FF      +56.2, +171.8, +226.5 ps
Hold, func SS, TT, FF       +39.4, +25.1, +16.1 ps
Setup, shift SS             +4.30 ns
Hold, shift SS, TT, FF      +39.4, +25.1, +16.1 ps
Port-register skew, clk     14.9 ps at SS (limit 47.2)
Clock skew, latency at SS   26.6 ps, 381 ps
Clock slew at TT            36.2 ps (limit 60)
Power, workload at TT       121.08 mW, of which macros 89.16 mW
Static IR drop              1.23% VDD, 0.89% VSS, at the prefix table
Placed cells, utilization   63,043, 54.4%
Wire length                 949,539 um, 0 router violations
=========================== ==================================

6 Function against revision 2
=============================

Revision 2's bench, with its locked patch, passed unchanged on the
derivative in all twelve runs, with 64,834 slice cycles on the workload
and an evaluation latency of 20. The lockstep run (``make lockstep``)
ran every bench run on revision 2 and on the derivative and compared
every output port at both edges of its clock: "lockstep: PASS, 12 runs
equal at every edge" (76 s). A probe on the new buffer saw one core
reset meet a held even word (word 126 of the value buffer, in run
core_reset), and the ports still agreed. A copy of the derivative with
the halves of the value buffer's data input swapped failed it at clock
edge 47,664 (``make test-lockstep``), and failed the buffer's new unit
bench with 39,344 errors (``make test-unit-wide``). The unit bench
itself passed: 29,882 reads checked over 62,925 cycles, lone even writes
and resets with a held word included.

On netlists the lockstep leaves scan_out out (W4) and compares from
20 ns, before which the netlist's outputs are X until the reset
synchronizer has acted. The synthesized netlist (SHA-256 aa77bd7044dd...,
the one that the release run rebuilt) passed all twelve runs in 192 s.
The final netlist, with its fill and decap cells, takes 7 to 25 minutes
a run in the simulator, so four runs were compared: workload, core_reset,
apb_reset and stalls, each "lockstep: PASS, 1 runs equal at every edge
without scan_out from 20 ns".

Not covered: the locked bench resets the core in round 1 and while
round 2's g(0) waits under back-pressure, so a core reset during a fold
pass of rounds 2 to 12 with a word held rests on the unit bench and on
the argument of section 9.2. Sign-off's mutants left the same four survivors as revision 2, with
the fold unit's at line 629 of the derivative's sources; none lies in
the new buffer.
