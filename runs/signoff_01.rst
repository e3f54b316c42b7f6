.. ----------------------------------------------------------------------------
.. signoff_01.rst  First whole sign-off run on the routed GDS
.. ----------------------------------------------------------------------------

==========================================
Run so-01: first whole sign-off run
==========================================

``make signoff`` ran on a clean checkout of commit 9b685ff: synthesis of
the frozen RTL, every layout stage to GDS, the hand-off views, the
sign-off command in func and shift at SS, TT and FF, and the project's own
checks. Stages 1 to 10 took about 8 minutes on 8 threads and the sign-off
command 31 minutes.

An earlier start of the same run (commit 59f2c12) was stopped after its
equivalence check failed:

::

   fail macros: 3 of 3227 macro inputs differ from the synthesised netlist:
   u_entry_store.u_bank3.u_macro/clk, u_entry_store.u_bank2.u_macro/clk,
   u_entry_store.u_bank0.u_macro/clk

The clock tree stage hung each SRAM clock on the nearest leaf of a walk
that passed through the clock gate and the clock mux, so three store
macros were clocked from the gated datapath clock. The walk now follows
buffers and inverters only, and 9b685ff was run again.

1 Result
========

The run passed 27 checks and failed two.

::

   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk to pclk: no bound on the paths to
         u_apb_regs.apb_prdata[24]$_SDFF_PP0_/SI, ... and 2 more
   FAIL  record       runs/signoff.csv missing
   SIGNOFF FAIL moguer_sce (not signed off): 27 passed; failed:
         constrained, record; not applicable: frozen, antenna, rebuilt,
         levels, faults

The four paths run from scan_in to APB registers' scan inputs. A false
path had taken them off the func crossing bound, so that shift could add
its hold delay; the bound is required, and commit 65df296 bounds them by
one APB period instead. Its early sign-off in CI passes constrained. The
layout itself was not rebuilt on 65df296 in this run.

The main figures are listed below.

============================== ==========================================
Figure                         Value
============================== ==========================================
Setup slack, func SS           +54.8 ps (tr_out_ready to tr_out_data)
Setup slack, shift SS          +4.51 ns
Hold slack, FF                 +1.4 ps (transcript, scan input path)
Hold slack, SS                 +36.2 ps
Clock latency, SS              432 ps
Clock skew                     51.6 ps
Port register skew, SS         31.9 ps clk (limit 47.2), 0.7 ps pclk
Clock slew, TT                 37.9 ps (limit 60)
Router violations, DRC markers 0, 0 (deck of 258 rules)
LVS                            pass
IR drop                        1.23 % VDD, 0.89 % VSS (limit 3 %)
Power, workload at TT          167.9 mW (136.2 mW in macros)
Coverage                       99.7 % lines, 99.5 % branches
Mutants                        27 of 30, 19 of 20
Placed cells, utilization      63,712, 54.7 %
Die, core                      625.05 x 125.01 um, 620.73 x 120.69 um
============================== ==========================================

2 Own checks
============

The approved-list check passed on all five netlists, with no cell outside
the list: synthesized (5.3 % SLVT), scan-inserted (4.0 %), post-tree
(3.9 %), post-route (4.3 %) and final (3.7 %). The scan shift simulation
on the final netlist passed through all eight chains (10,134 of 10,134
flops in chains of 1,266 and 1,267). The reset check passed on the RTL
and on the final netlist.

The floorplan check first stopped on the final layout, at the routed
wire shapes, and counted decap and filler cells as utilization (95.2 %).
After the fix in the commit that follows this run it passed on the same
layout: start utilization 51.82 %, placed 54.68 %, macros, keep-outs,
pins, layers and chains in order. The six bad cases still fail on their
own items.
