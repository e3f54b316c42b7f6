.. ----------------------------------------------------------------------------
.. signoff_02.rst  Closure of the frozen design: ECO stage and hold
.. ----------------------------------------------------------------------------

==============================================
Run so-02: closure of the frozen design
==============================================

``make signoff`` ran on the layout rebuilt from the frozen RTL with the
constraints of 65df296 (scan_in to the APB registers bounded by one APB
period), the open extraction of routed stages and the new ECO stage. The
sign-off command passed every check but one, and that one only because a
pending row named an item that no longer failed:

::

   FAIL  constrained  19 of 20 items passed
         fail pending/*: nothing fails under the pending row
         moguer_sce:constrained: remove the row
   ERROR record       runs/signoff.csv has no row for moguer_sce
         [open: runs/signoff.csv is not written yet]
   PASS  faults       4 of 4 items passed, 71 s
   SIGNOFF FAIL moguer_sce (not signed off): 28 passed; failed:
         constrained; open: record; not applicable: frozen, antenna,
         rebuilt, levels

Both pending rows were then removed and the hand-off views committed with
their rebuilt checks. Every own check of ``make signoff`` passed: the
list check on all five netlists, the scan shift through the eight chains
of the final netlist, the reset X check on the RTL and the final netlist,
the floorplan check on the final layout and the view read-back (0 of 33
items failed). The stages took 10 minutes on 8 threads and the sign-off
command 30 minutes.

1 Items before and after
========================

The table gives each item that was open after so-01, its cause and the
figure after.

=================== =========================== ============================================= =====================
Item                so-01                       Cause and fix                                 so-02
=================== =========================== ============================================= =====================
constrained         4 scan_in paths unbounded   A false path; bounded by one APB period       pass, 20 of 20 once
                                                (65df296)                                     the row is removed
record              runs/signoff.csv missing    Written by the release run (``make signoff    open until then
                                                RECORD=1``)
Hold, FF            +1.4 ps                     Extraction of the clock trunk; see section 2  +16.0 ps, both modes
Hold, SS            +36.2 ps                    --                                            +37.3 ps, both modes
Setup, func SS      +54.8 ps                    --                                            +52.9 ps
faults              N/A, no fault listed        One planted fault for each own check          4 of 4
=================== =========================== ============================================= =====================

2 Thin hold at FF
=================

On the so-01 layout the flow's last report read FF hold at +15.0 ps and
sign-off at +1.4 ps. Reading sign-off's SPEF into the flow's timer gave
+1.4 ps too, so the parasitics made the difference and not the timer, the
corner or the margin. On the worst path (u_transcript.second_data[104] to
the scan input of tr_out_data[117]) the capture clock arrived at 260.4 ps
on the flow's extraction and 304.6 ps on sign-off's, and the launch clock
at 236.7 and 257.4 ps. The two clocks part at clkbuf_4_1_0_clk, and the
capture branch crosses a longer stretch of trunk.

The trunk nets carry the 0.16 um rule on M6 and M7. The router's own
extraction reads their resistance at the drawn width, and the sign-off
extraction, from the DEF, at the layers' default width. Over the 99 trunk
nets of so-01 the two read 94 and 116 kohm in all, and on the root's net
529 and 1,919 ohm (a single M6 stretch of 136 um read 1,540 ohm). Leaf
nets differ by 2 % and signal nets by 1 %. The router's extraction thus
foresaw less skew between branches than sign-off measured, and the hold
repair of the routed stage stopped at its 10 ps margin on paths that
sign-off read at 1.4 ps.

The fix is made where the parasitics enter the flow. Each routed stage is
now also extracted by the open extractor from its DEF, with the kit's
via resistances (flow/extract.tcl); on the so-01 layout this reproduced
sign-off's SPEF exactly (the same resistance on every net). A new stage,
10_eco, reads that extraction and repairs on it, and 11_finish and the
hand-off views read the ECO's extraction. The detailed-route stage keeps
the router's extraction for its own repair.

A first trial of the ECO on the so-01 database (run ec-01) inserted 488
hold buffers and brought FF hold from +1.4 to +14.6 ps on global routes,
with 0 routing violations. On a layout rebuilt from a stale netlist
(run ec-02) the same extraction showed a second effect of the trunk: the
gated datapath branch of the tree ran 90 ps behind the free branches, so
the port-register skew read 57 ps against the limit of 47.2 ps. The ECO
therefore starts with a clock balance: the largest subtree whose mean
arrival is early by more than 15 ps gets a chain of BUFx4 cells at its
root until it stands 5 ps below the clock's mean, and the walk repeats.
In ec-02 that took skew from 93 to 40 ps and port skew from 57 to 23 ps.

3 The ECO on this layout
========================

The table gives the layout before the ECO on the sign-off extraction,
after it on the same extraction (the finish stage's report), and
sign-off's own figures. The router's extraction of the detailed-route
stage read setup at +53.0 ps and FF hold at +15.1 ps on the same layout.

============================== ================ ================ ================
Figure                         Before the ECO   After the ECO    so-02 sign-off
============================== ================ ================ ================
Setup, func SS                 +29.1 ps         +51.6 ps         +52.9 ps
Hold, func and shift FF        +14.4 ps         +16.0 ps         +16.0 ps
Hold, func and shift SS        +37.3 ps         +37.3 ps         +37.3 ps
Clock skew, clk SS             51.3 ps          42.3 ps          42.4 ps
Port-register skew, clk SS     29.7 ps          11.6 ps          20.3 ps
Cells (no taps or fill)        63,432           63,474           63,474
Routing violations             0                0                0
============================== ================ ================ ================

The balance delayed clkbuf_2_0_0_clk, the root of the free branch with
3,504 registers at a mean of 411.5 ps against the clock's 427.2 ps, by
37.7 ps with one buffer. The repair found no setup miss under its 50 ps
margin and added 41 hold buffers for 49 ends under the 16 ps margin. The
hold margin keeps 5 ps at sign-off, the 4 to 6 ps by which flat chip
timing reads hold inside a block worse than the block alone, and the
4 ps by which the new wires read worse once routed than on their global
routes (in ec-02, +12.4 ps on global routes became +8.5 ps extracted at a
12 ps margin). Setup lost 1.9 ps against so-01 and gained 23.8 ps against
the rebuilt layout before its ECO; nothing was traded for hold.

Sign-off measures port skew from its own clock arrivals and took 20.3 ps
on u_index_translator.row[7], against the flow's 11.6 ps on
u_load_unit.beat_valid. Both lie well within 47.2 ps.

4 Worst paths
=============

The ten worst setup paths in func mode at SS, from the finish stage's
report on the sign-off extraction (build/flow/11_finish_setup.rpt), are
these. Sign-off's own worst is the first, at +52.9 ps.

==== =========================== =================================================================================== ========
#    Start                       End                                                                                 Slack   
==== =========================== =================================================================================== ========
1    tr_out_ready                u_transcript.tr_out_data[102]                                                       +51.6   
2    tr_out_ready                u_transcript.tr_out_data[115]                                                       +56.1   
3    u_fold_unit.burst_slot[1]   u_fold_unit.issue_b[81]                                                             +56.5   
4    u_fold_unit.burst_slot[1]   u_fold_unit.issue_b[64]                                                             +64.4   
5    u_fold_unit.burst_slot[1]   u_fold_unit.issue_b[108]                                                            +64.7   
6    u_fold_unit.word_weight[35] u_fold_unit.difference_weight[61]                                                   +65.1   
7    u_fold_unit.issue_b[99]     u_mul_array.g_four.g_multiplier[3].u_multiplier.g_level[5].g_cut.g_held[0].bits[22] +68.9   
8    tr_in_data[59]              u_transcript.challenge_beat[59]                                                     +69.4   
9    tr_in_data[92]              u_transcript.challenge_beat[92]                                                     +69.7   
10   u_fold_unit.issue_b[99]     u_mul_array.g_four.g_multiplier[3].u_multiplier.g_level[5].g_cut.g_held[0].bits[17] +69.9   
==== =========================== =================================================================================== ========

Paths 1, 2, 8 and 9 start at transcript ports, whose 470 ps budget leaves
the block 473 ps of the period before uncertainty. tr_out_ready fans out
to the enables of all 128 tr_out_data flops through a buffer tree; a
register stage on it is barred by the interface's ready timing, so only
placement of the tr_out_data flops nearer the north pins, or useful skew
on their leaves, would move paths 1 and 2. Paths 8 and 9 are a mux and a
flop after the pin, and move only with the pins' distance to the flops.
Paths 3 to 5 run from the fold unit's burst slot through the operand
select of issue_b; cloning burst_slot[1] per operand half would take
about 10 ps. Path 6 is the modular subtraction of the weight difference,
which a pipeline stage would move and the frozen RTL does not allow.
Paths 7 and 10 end at the fifth level of a multiplier, where the split
into six stages put its cut; moving the cut one level earlier would even
them with the other levels.

The ten worst hold paths at FF, in both modes, are these. Sign-off's own
worst is the first, at +16.0 ps in both modes.

==== ========================================================== ========================================================= ======== ========
#    Start                                                      End                                                       Slack    Scene   
==== ========================================================== ========================================================= ======== ========
1    u_mul_array.g_four.g_multiplier[0].u_multiplier.product[3] u_mul_array.g_four.g_multiplier[0].u_multiplier.folded[1] +16.0    func_ff 
2    u_mul_array.g_four.g_multiplier[0].u_multiplier.product[3] u_mul_array.g_four.g_multiplier[0].u_multiplier.folded[1] +16.0    shift_ff
3    u_apb_regs.apb_prdata[10]                                  u_apb_regs.apb_prdata[26]                                 +16.1    func_ff 
4    u_apb_regs.apb_prdata[10]                                  u_apb_regs.apb_prdata[26]                                 +16.1    shift_ff
5    u_mul_array.g_four.g_multiplier[2].u_multiplier.product[9] u_mul_array.result_lanes[86]                              +16.1    func_ff 
6    u_mul_array.g_four.g_multiplier[2].u_multiplier.product[9] u_mul_array.result_lanes[86]                              +16.1    shift_ff
7    u_fold_unit.late_double[25]                                u_fold_unit.late_double[26]                               +16.2    func_ff 
8    u_fold_unit.late_double[25]                                u_fold_unit.late_double[26]                               +16.2    shift_ff
9    u_index_translator.queue_column[16]                        u_index_translator.queue_column[31]                       +16.2    func_ff 
10   u_index_translator.queue_column[16]                        u_index_translator.queue_column[31]                       +16.2    shift_ff
==== ========================================================== ========================================================= ======== ========

Each is a scan hop or a one-gate path from a flop's QN to the next flop
in the same leaf cluster, where launch and capture share the tree down to
the leaf buffer. They stand at the hold margin because the repair padded
them to it; a larger ECO_HOLD_MARGIN would move them all together, at
about one buffer an end.

5 Not checked
=============

The flat chip's timing was not run; the 4 to 6 ps is the sign-off
command's note, not a measurement of this block. The clock balance
judges arrivals at SS only; its effect at FF and TT is seen in the table
above through sign-off's port skew at each corner (10.0 ps at FF, 9.6 ps
at TT).
