.. ----------------------------------------------------------------------------
.. lowpower_01.rst  Low-power derivative, plan review to sign-off
.. ----------------------------------------------------------------------------

======================================================
Runs lp-01 to lp-04: the low-power derivative's layout
======================================================

The low-power derivative is revision 2 with a clock gate in front of
every SRAM macro (``make VARIANT=lowpower``, Moguer-SCE specification,
section 10). Its sources are revision 2's patched sources with the
derivative's own macro wrappers and gate wrapper in variant/lowpower,
and a patch that passes scan_en down to the wrappers. Runs lp-01 to
lp-04 went from synthesis to GDS at eight threads in the block's
outline, with the block's pin plan, grid and macro row, and differ only
at the clock tree. Figures are the flow's own at SS in func mode, with
hold at FF, unless the sign-off command or the clock slew check is
named.

1 The plan and its review
=========================

The plan was written as section 10 of the specification before the RTL
and reviewed, first by its authors (L1 to L4) and then by a reviewer
who had no part in it (L5 to L14, Moguer-SCE design review, section 6).
The gate cell was chosen from the views at the macro pin's load: only
ICGx8DC_ASAP7_75t_L and ICGx6p67DC_ASAP7_75t_L keep the pin within 60 ps
at SS (L1). The review corrected the enable budget (L6, L7), defined the
workload and the lockstep run (L8, L11), named the clock slew limit and
the check that holds every clock pin to it (L9), and stated the X window
after power-up (L12) and that scan does not test the gates (L13).

2 Synthesis and placement
=========================

Synthesis at 943 ps gave 50,401 instances (50,378 cells and 23 macros),
95 more than revision 2's reference synthesis (50,306): the 23 gates
and the synthesis' own choices around the wider wrappers. The floorplan
fixed each gate beside its macro's clock pin, 2 um outside the face that
holds the pin, found by query, and the floorplan check passed with the
new clock_gates item. Each of its nine bad cases failed it as named, the
new one a gate moved 10.26 um above its pin. The released floorplans of
the block, the compact and the wide derivative came out of the changed
floorplan script bit for bit.

Placement met +34.6 ps after repair (ideal clocks) at 54.0%
utilization, and the eight scan chains hold 1,267 flops each.

3 The clock tree, four runs
===========================

Each run changed only the clock tree stage. The table gives the final
layout of each and its clock slew check at SS, the corner where the
limit bound.

===== ============================================ ========= ======== ======================================
Run   Clock tree                                   Setup SS  Hold FF  Worst gate clock pin at SS
===== ============================================ ========= ======== ======================================
lp-01 Gates hooked after the trees onto the net    +38.9 ps  +16.0 ps 89.4 ps (value bank 7), 4 over at TT
      that feeds their nearest leaf
lp-02 Gates as sinks of the trees; macros back     +50.8 ps  +16.1 ps 66.3 ps (the datapath gate)
      onto their gates afterwards
lp-03 lp-02, and every clock gate passes the       +50.5 ps  +16.1 ps 60.7 ps (the datapath gate)
      trunk's walk (trunk rule on its nets)
lp-04 lp-03, and a trunk net that feeds a gate     +55.3 ps  +16.0 ps 51.5 ps (the datapath gate), none
      takes the root buffer's size                                    over
===== ============================================ ========= ======== ======================================

lp-01 followed the plan: as in the block, which hooks a macro clock
buffer onto the net above the nearest leaf, each gate was hooked onto
that net with no buffer. Those nets drive 3 to 20 leaf buffers across up
to 90 um, and the gates at their far ends read up to 89.4 ps at SS and
78.4 ps at TT. The block's buffers stand on the same nets, but a
buffer's input is no clock pin of the tree, and sign-off's clock slew
item reads registers' clock pins. In lp-02 the tree builder took each
gate's clock pin as a sink, and every macro gate came within the limit
(32.9 ps at the worst macro pin, 51 ps at the worst gate). The macros
are then clocked one gate delay after their leaves' registers, 15.1 to
46.9 ps after the mean at SS in lp-04 against about the mean in the
block, which section 10.3 of the specification budgets.

The block's own datapath gate then stood at the far end of a 165 um net
(clknet_leaf_0_clk) that also feeds two branches of the tree, on the
default rule, at 66.3 ps. With every clock gate passing the trunk's walk
(lp-03) that net and the datapath tree's upper nets took the trunk's
rule, and the pin fell to 60.7 ps. In lp-04 the net's driver takes the
root buffer's size (BUFx24 for BUFx12f), as does that of one other trunk
net that feeds a gate, and the pin reads 51.5 ps. The clock tree stage
logs each gate's leaf and each resized driver.

lp-04's global route kept +34.6 ps with 190 gcell edges over the
router's reserve, all within the layers' full capacity (171 in release
1.1), and the detailed router left no violation. ``make
VARIANT=lowpower path-classes`` gave each class's worst path:

========================== ========== ===========
Class                      lp-04 (ps) Release 1.1
========================== ========== ===========
tr_out_ready to head       +73.3      +110.4
tr_out_ready to stall      +61.8      +78.5
tr_in_data to beat         +90.5      +136.5
tr_out_data out            +123.4     +124.8
burst slot to issue        +138.4     +118.8
weight difference          +55.3      +82.4
multiplier level 5         +67.4      +80.3
SRAM reads                 +80.6      +129.2
Gate enables               +141.8     --
Macro inputs               +150.6     --
========================== ========== ===========

The SRAM reads lose 48.6 ps against release 1.1, about the gate's delay
and the later macro clock, and keep +80.6 ps at the prefix table. The
worst enable at a gate's latch keeps +141.8 ps (weight buffer bank 1,
from the sequencer's pair strobe), so none of the plan's enable fixes
was needed. The worst path in the design is the fold unit's weight
difference at +55.3 ps.

4 Sign-off and own checks
=========================

The first sign-off run of lp-04 (``make VARIANT=lowpower signoff``) gave
"SIGNOFF FAIL moguer_sce_lowpower (not signed off): 29 passed; failed:
lock, record". Each failure had its own cause:

- lock: the extended reset check had put its clock gate probe into the
  locked reset bench, tb/checks/reset_x_tb.sv. The probe now stands in a
  file of its own, tb/checks/reset_x_gate_probe.sv, and the bench is as
  locked.
- record: no row of moguer_sce_lowpower stood in runs/signoff.csv yet.
  The release run writes it.

Every other item passed, the power goal among them (105.11 mW against at
most 110), and so did every own check: the list check on five netlists
(0 outside the list, SLVT 2.94 to 4.43%), scan shift through the eight
chains of the final netlist, reset X on the RTL and the final netlist
with every one of the 24 gates' latches known after reset, the
floorplan check with the clock_gates item, the view check (35 of 35),
the abstract pin comparison (496 pins, two of them supplies, and the
outline equal to release 1.1's), and the clock slew check with its test
(a BUFx2 or ICGx1 at the prefix table's clock pin gave 285.9 ps and
failed it). Its figures:

=========================== ==========================================
Figure                      lp-04, sign-off
=========================== ==========================================
Setup, func SS, TT, FF      +55.6, +170.7, +226.5 ps
Hold, func SS, TT, FF       +41.5, +26.1, +16.0 ps
Setup, shift SS             +4.18 ns
Port-register skew, clk     20.8 ps at SS (limit 47.2)
Clock skew, latency at SS   35.7 ps, 375 ps
Clock slew at TT            39.3 ps (limit 60)
Clock slew, every pin       51.5 ps at SS, 46.1 at TT, 44.1 at FF
                            (the datapath gate), macros 32.9 ps at SS
Power, workload at TT       105.11 mW: macros 73.94 (flat 69.0, clock
                            1.84, leakage 2.97, pins 0.14), gates 0.03,
                            standard cells 31.14
Static IR drop              1.03% VDD, 0.64% VSS, in the band over the
                            weight buffer
Placed cells, utilization   61,405, 54.4%
Wire length                 933,367 um, 0 router violations
Mutant survivors            3, all of them revision 2's (the cycle
                            count's bit 20, the datapath gate's SE, the
                            latency flag after a core reset)
=========================== ==========================================

The macros' clock energy, 1.84 mW over the 63.53 us run at 2.69 pJ a
cycle, is 43,547 rising edges, against the 43,147 accesses that the
bench counts at the chip enables (Moguer-SCE specification, section
10.1), so the power run sees the gated clocks as they toggle. Revision
2's 63.94 mW is 1,510,234 edges against 1,509,950 counted.

5 Function against revision 2
=============================

Revision 2's bench, with its locked patch, passed unchanged on the
derivative in all twelve runs, with 64,834 slice cycles on the workload
and an evaluation latency of 20. The lockstep run (``make
VARIANT=lowpower lockstep``) ran every bench run on revision 2 and on
the derivative and compared every output port at both edges of its
clock: "lockstep: PASS, 12 runs equal at every edge". On the synthesized
netlist all twelve runs passed (160 s), and on lp-04's final netlist
(0e0d35df7e8b...) all twelve passed too, with scan_out left out and
compared from 20 ns: "lockstep: PASS, 12 runs equal at every edge
without scan_out from 20 ns" (500 s). A copy of the derivative whose
entry store bank 1 gate is enabled by bank 0's chip enable failed it at
clock edge 47,620 (``make VARIANT=lowpower test-lockstep``).

The gated wrappers' unit bench (``make unit-lowpower``) checked 111,170
points over 15,415 cycles on all three wrappers, in two and in four
states: an edge at the macro's clock pin in every cycle with the chip
enable and in no other, one in every cycle with scan_en high, and read
data held and known between accesses. A copy whose prefix table gate
opens a cycle late failed it with 15,230 errors (``make
test-unit-lowpower``). A copy with every gate held open, tried by hand
and not kept, passed the lockstep run, as it must, since only power
shows it, and failed the unit bench with 40,103 errors. Scan_en is
never raised in the block's bench, so the gates' test enable is covered
by the unit bench alone.

The derivative's final netlist was proved equal to its own RTL with
scan_en held at 0 (``make VARIANT=lowpower eq
EQ_NETLIST=build/lowpower/flow/final.v``: EQUIVALENT, 33 s, the 23
macros compared at their pins), and sign-off's equivalence item passed
too.
