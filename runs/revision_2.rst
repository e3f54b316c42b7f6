.. ----------------------------------------------------------------------------
.. revision_2.rst  Runs r2-01 and r2-02: revision 2 on the released layouts
.. ----------------------------------------------------------------------------

==========================================================
Runs r2-01 and r2-02: revision 2 on the released layouts
==========================================================

Revision 2 fixes two register faults of releases 1.1 and 1.2 and sets
the revision field of ID to 0x02 (Moguer-SCE design review, section 3;
Moguer-SCE interface, section 9). It is made as a functional ECO on each
released layout, with the released RTL, bench and flow scripts left as
they are: eco/rev2 holds the RTL and bench patches and the layout patch,
and ``make ECO=rev2`` (with ``GRADE=1g2`` for the grade) builds it in
build/rev2 or build/1g2/rev2. r2-01 is the patch on release 1.1's
layout at 943 ps, and r2-02 the same patch on the 1.2 GHz grade's layout
at 833 ps.

1 Tests before and after
========================

The revision's bench adds three checks to the released one: ID must read
revision 0x02; every LATENCY read must equal the bench's own measurement,
taken from the macros' reads (which the revision's model of the 256x128
macro counts) to the first presentation of g(2) on tr_out, stalls before
it left out; and test=apb_reset goes on after its released sequence with
14 first STATUS reads after presetn alone, mid-slice, after the slice,
mid-load and with a store load waiting on the round-1 lock, each against
the state that the bench knows. FIGURE eval_latency is the measurement.

``make ECO=rev2 bench-released`` runs this bench on the released RTL, in
the simulator, and passes only if every run fails; ``make ECO=rev2
bench`` runs it on the revised RTL, where every run must pass:

=============== ===================================================== ===========
Run             Released RTL (errors)                                 Revision 2
=============== ===================================================== ===========
workload        2: ID 0x5CE00401, LATENCY 19 against 20 measured      pass
shapes          5: ID, LATENCY (4)                                    pass
short           4: ID, LATENCY (3)                                    pass
random +seed=3  3: ID, LATENCY (2)                                    pass
values          3: ID, LATENCY (2)                                    pass
stalls          25: ID in background reads (the bench's error limit)  pass
loadlock        3: ID, LATENCY (2)                                    pass
core_reset      4: ID, LATENCY (3, one of them 15 against 16)         pass
apb_reset       18: ID, LATENCY (3), first STATUS 0x00000001 (14)     pass
resets          3: ID (2), LATENCY                                    pass
status          25: ID, LATENCY (24; the error limit)                 pass
challenge       2: ID, LATENCY                                        pass
=============== ===================================================== ===========

All 14 first STATUS reads returned 0x00000001 on the released RTL, where
0x07A (mid-slice), 0x078 (after the slice), 0x004 to 0x03C (mid-load)
and 0x076 (load waiting on the lock) were due. The measured latency is
the same in every slice of every run on both RTLs, under tr_out
back-pressure too:

============== ======== ==================== ==================
Round          Measured Released LATENCY     Revision 2 LATENCY
============== ======== ==================== ==================
1              16       15                   16
2 to 12        20       19                   20
============== ======== ==================== ==================

Three planted faults in a scratch copy of the macro model (store reads
not counted, buffer reads not counted, the weight buffer left out) made
every run fail, on "no store read seen", "no buffer read seen" and
"LATENCY reads 20, the bench measured 21". The bench also ran on the
revised routed netlist (final.v of r2-01) with the kit's cell models:
test=workload passed with eval_latency 20 and 64,834 slice cycles.

2 The netlist difference
========================

Synthesis of the revised RTL with the released script (build/rev2/synth)
gives 50,306 cells with 10,136 registers, against 51,734 with 10,134 for
the released RTL (FLOW-040 lines), and 51,273 against 52,060 at 833 ps.
The two new registers are u_apb_regs.settle[0] and settle[1]; every
other register keeps its name. The rest of the difference is the
synthesis tool mapping the same logic another way (1,329 fewer LVT NOR2
and 1,357 more RVT NOR2, for instance), which is why the revision is
made on the routed layouts and the new netlist serves only as the
equivalence reference.

The released final netlist against the revised RTL is not equivalent,
and the checker's first difference is apb_pready, 18 frames in (``make
ECO=rev2 eq EQ_NETLIST=build/rev2/released_final.v``, a copy of release
1.1's final netlist, 204 s). By the RTL patch, the next state changes
for these registers: the APB response and request
registers through the gated select (apb_pready, apb_pslverr, apb_prdata,
waiting, request_sent, req_valid, and COLUMNS, REFUSED and ABORTED
through the write strobe), apb_prdata[1:0] at address 0, and
u_sequencer.latency_count[0]. The patch eco/rev2/layout.tcl makes
exactly these changes with 17 cells, found by register and port names:

======================== ============== ============================================================
Cell                     Master         Function
======================== ============== ============================================================
u_apb_regs.settle[0]     SDFHx1, LVT    takes ~preset (the APB reset synchronizer's output)
u_apb_regs.settle[1]     SDFHx1, LVT    takes settle[0] unless in reset (NOR2 of preset and ~settle[0])
eco_rev2_preset_cell     INVx1          preset
eco_rev2_settle_1_d_cell NOR2x1         settle[1]'s D
eco_rev2_settled_cell    INVx1          settle[1]
eco_rev2_select_cell     AND2x2         apb_psel and settle[1]; takes every load of apb_psel's buffer
eco_rev2_address_*_cell  OR4x1 (3)      apb_paddr[11:0] in three groups
eco_rev2_address_zero    NOR3x1         address 0
eco_rev2_read_enable     NOR2x1         neither a write nor in reset
eco_rev2_id_read_cell    AND5x1         a plain read of ID starts (select, not waiting, not ready)
eco_rev2_id_read_n_cell  INVx1          its inverse
eco_rev2_id_bit_0_cell   AND2x2         apb_prdata[0]'s D, cleared on an ID read
eco_rev2_id_bit_1_cell   OR2x2          apb_prdata[1]'s D, set on an ID read
eco_rev2_armed_cell      INVx1          arm_delayed
eco_rev2_count_start     AO21x1         latency_count[0]'s D, set as the count is armed out of reset
======================== ============== ============================================================

The revised final netlist of r2-01 is equivalent to the revised RTL
(``make ECO=rev2 eq EQ_NETLIST=build/rev2/flow/final.v``, 43 s), and
sign-off's equiv and rtl checks proved both layouts against the revised
synthesis and RTL.

3 The patch on the layouts
==========================

The patch stage takes the fill out of the released final layout, adds
the cells, places only them (every other cell LOCKED) at the nearest
free sites to the register that each serves, stitches the two flops
into the scan chains, destroys the wires of the 44 touched nets (45 at
833 ps) and routes them again. Each new flop is clocked from the pclk
leaf of the register that it sits by. The repair stage, the flow's ECO
stage on the open extraction, found nothing to repair (RSZ-0098, no
setup violations; RSZ-0033, no hold violations) with margins of 20 and
10 ps, and the finish stage placed the fill again.

============================== ======================== ========================
Figure                         r2-01, 943 ps            r2-02, 833 ps
============================== ======================== ========================
Stage times (s)                8, 83, 55                9, 66, 53
Cells placed, distance to the  0.16 to 1.84 um          0.16 to 2.48 um
cell served
Scan chains after              8 x 1,267                8 x 1,267
Chain 6: settle[0] ahead of    reply_cycles[21], hop    apb_prdata[27], hop
                               35.6 um longer           28.6 um longer
Chain 7: settle[1] ahead of    record_row_low[37], hop  record_row_low[38], hop
                               52.5 um longer           51.9 um longer
Fill replaced around the cells 27 taken out, 11 new,    19 taken out, 9 new,
                               8 resized                9 resized
[frozen] cells added, moved    17, 0                    17, 0
[frozen] nets rerouted         47                       47
Abstract                       equal to release 1.1's   equal to release 1.1's
============================== ======================== ========================

Released chains 6 and 7 held 1,266 flops and the other six 1,267, so
the two flops went to chains 6 and 7 to keep the chains within one flop
of each other, at the hop of each chain that they lengthen least; the
nearer chains 0 to 5 were full. Shift at 10 ns leaves over 4 ns, so the
longer hops cost nothing. The fill placed again is the start's fill,
cell for cell, everywhere but next to the new cells (a comparison of
the final DEFs; the configurations name the replaced fill cells). The
sign-off's placement item reported 0 changes, so it counts no fill, and
it refused the fill cells as except names that match no change. The scan shift simulation of each final netlist passed through
all eight chains (10,136 flops, length spread 0).

4 Sign-off
==========

The first sign-off runs of both layouts (trial runs, before the bench
was reworked) passed every layout and timing check (26 passed, with
frozen, equiv, rtl, slack, clocks, drc, lvs and rebuilt among them) and
every own check: the list check on the revised synthesis and the three
revised layout netlists (0 cells outside the list), scan shift, reset X,
floorplan and the view check (35 of 35). They failed design, since the
bench had 14 runs (twelve allowed) and reached inside the design for its
probes, and so could not build on netlists (gatesim, power, ir,
mutants). The E1 checks then moved into test=apb_reset and the probes
into the macro model (section 1).

The release runs rel-1.3 and rel-1.3g then rebuilt both layouts bit for
bit from a clean checkout with the reworked bench, and gave SIGNOFF PASS
with 31 checks passed on each revision and every own check passing
(runs/release_1_3.rst).

