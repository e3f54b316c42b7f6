.. ----------------------------------------------------------------------------
.. revision_3.rst  Runs r3-01 to r3-05: revision 3 on five layouts
.. ----------------------------------------------------------------------------

===============================================
Runs r3-01 to r3-05: revision 3 on five layouts
===============================================

Revision 3 mends one fault of every earlier configuration: a command or
snapshot read set up in the first pclk cycle after rst_n alone rises was
refused with CORE_RESET, or ended with apb_pslverr high, although the
core had already left reset. The APB side answered from its own copy of
the core's reset, which lags the core by up to three pclk edges,
instead of letting the core decide (Moguer-SCE interface, sections 6 and
8). Revision 3 also sets the revision field of ID to 0x03. It is made as
a functional ECO, as revision 2 was: eco/rev3 holds the RTL and bench
patches, applied after revision 2's, and the layout patch. The released
RTL and bench, eco/rev2 and every earlier build are unchanged.

======= ============================ ==========================================
Run     Configuration                Start layout
======= ============================ ==========================================
r3-01   Revision 3 at 943 ps         revision 2 at 943 ps (build/rev2)
r3-02   Revision 3 at 833 ps         revision 2 at 833 ps (build/1g2/rev2)
r3-03   Compact at revision 3        the compact derivative (build/compact)
r3-04   Wide-memory at revision 3    the wide-memory derivative (build/wide)
r3-05   Low-power at revision 3      the low-power derivative (build/lowpower)
======= ============================ ==========================================

1 The fault and its test
========================

With presetn high, rst_n is synchronized in clk and rises there on the
second clk edge after the pin, and the APB side's two-flop copy of it
(core_in_reset_p) clears two or three pclk edges later. A LOAD whose
setup the first pclk edge after the rise samples reaches the handshake
one edge later, and in revision 2 the handshake answered it as aborted
whenever the copy was still high. The slave then reported CORE_RESET
and set STATUS.REFUSED, and a snapshot read ended with apb_pslverr.

The released bench claimed this case in the core_reset run but could
not fail on it: its snapshot read was set up in the second pclk cycle,
apb_pslverr went only to an info line, and CYCLES reads 0 after a core
reset whether served or not. Revision 3's bench (eco/rev3/tb.patch)
makes that read set up in the first pclk cycle, checks its timing and
fails on apb_pslverr. It adds a sweep to the same run: a LOAD of two
column-eq beats, a START and a read of each snapshot register, each
after its own 30 ns pulse of rst_n, set up in the first pclk cycle at
eleven phases of the rise against pclk (0.1 to 4.9 ns before the edge)
and in the second at seven, and commands set up at pclk edges 2 to 6 of
the pulse. Each access is checked for its verdict, apb_pslverr, the data
read, STATUS.REFUSED and ABORTED, and for a load that it takes exactly
its two beats. A command set up more than two pclk periods before the
rise must be refused with CORE_RESET, and one inside those two periods
must be either refused so or served as by a core out of reset.

``make ECO=rev3 bench-released`` runs this bench on revision 2's RTL
and passes only if every run fails; ``make ECO=rev3 bench`` runs it on
revision 3's RTL, where every run must pass:

=============== ===================================================== ===========
Run             Revision 2's RTL (errors)                             Revision 3
=============== ===================================================== ===========
workload        1: ID 0x5CE00402                                      pass
shapes          1: ID                                                 pass
short           1: ID                                                 pass
random +seed=3  1: ID                                                 pass
values          1: ID                                                 pass
stalls          25: ID in background reads (the bench's error limit)  pass
loadlock        1: ID                                                 pass
core_reset      25 (the limit): ID; "CYCLES snapshot in the first     pass
                cycle after the core reset ended with PSLVERR"; LOAD,
                START and the three snapshots at 0.1, 0.5 and 1.0 ns
                refused with CORE_RESET or ended with apb_pslverr
apb_reset       1: ID                                                 pass
resets          2: ID                                                 pass
status          2: ID                                                 pass
challenge       1: ID                                                 pass
=============== ===================================================== ===========

In a scratch copy of the bench with the error limit raised to 1,000,
revision 2 failed all 55 first-cycle accesses and 15 of the 35
second-cycle ones (every kind at 0.1 and 0.5 ns, all but CYCLES at 1.0
ns, LATENCY at 1.5 ns). Revision 3 passed the run with seeds 1 to 4.

The first version of the sweep expected a refusal for a command set up
at pclk edge 5 of the pulse, 6 ns before the rise, and failed on
revision 3 with four errors: the LOAD was accepted and the START
answered NOT_VALID. A sweep of the setup point showed revision 3
refusing up to 8.5 ns before the rise and serving from 7.5 ns. The
APB side sees the rise only through its copy, so it cannot tell a setup
just before the rise from one just after it, and no mend that serves
every first-cycle access at every phase can refuse these. The interface
(section 8) now gives that window of two pclk periods, and the check
accepts either outcome there while still requiring the refusal earlier.
The bench first ran the sweep as a thirteenth run, first_access, which
sign-off's design check refused (at most twelve runs), so it runs inside
core_reset.

2 The RTL change
================

eco/rev3/rtl.patch changes sce_cmd_handshake and the ID constant of
sce_apb_regs. A request accepted while core_in_reset_p is high no
longer aborts at once. It enters release_wait[2:0], a three-stage shift
register that advances while the copy stays high, and is raised on the
first edge that sees the copy low, or aborted on the third. reply_valid
stays low while a request waits, and the rest of the handshake is
unchanged. req_pending is unchanged, because the slave sends one request
a transfer and waits for its answer, so no second request arrives while
one waits.

Synthesis of revision 3's RTL (build/rev3/synth) gives 50,431 standard
cells with 10,139 flops, against 50,283 cells with 10,136 flops for
revision 2; the three new flops are u_cmd_handshake.release_wait[2:0].

3 The patch on the layouts
==========================

eco/rev3/layout.tcl finds every cell it touches through register and
port names, so one script serves all five layouts. On each it adds the
three release_wait scan flops, each on the pclk leaf of the handshake
register it sits by, their D logic from the flops' outputs, an AO22 on
the request line's D, the late abort on reply_aborted's D, the masking
of reply_valid's D while a request waits, and an OR2 that sets ID bit 0
on a plain read of ID. Revision 2's ECO detects that read already
(eco_rev2_id_read), so at both grades the patch reuses it; the
derivatives were synthesized from revision 2's RTL and get the same
detection anew, eight cells more.

========================= ======== ======== ======== ======== ========
Figure                    r3-01    r3-02    r3-03    r3-04    r3-05
========================= ======== ======== ======== ======== ========
Cells by the patch        20       20       28       28       28
Nets touched by the patch 38       37       60       61       61
Repair buffers (hold)     1        0        0        0        1
[frozen] cells added      21       20       28       28       29
[frozen] cells moved      0        0        0        0        0
[frozen] nets rerouted    44       44       64       65       66
Router violations         0        0        0        0        0
Flops a scan chain        1,267 or 1,267 or 1,267 or 1,298 or 1,267 or
                          1,268    1,268    1,268    1,299    1,268
Abstract                  equal    equal    equal    equal    equal
========================= ======== ======== ======== ======== ========

The goals set before the runs were 120 cells added at both grades and
128 on the derivatives, no cell moved, and 135 and 152 nets rerouted.
Each abstract that ``make ... release-views`` wrote equals the committed
abstract of its start byte for byte (release 1.1's at both grades and
for the wide-memory and low-power derivatives, the compact's own), and
the abstract pin comparison passes on each. The new flops joined the
shortest chains at their cheapest hops. The hop that leaves
release_wait[0] runs from a pclk leaf to a clk leaf, and before the
repair it held 0.5 ps in shift at FF at 943 ps (to
u_sequencer.command_beats[5]) and 9.8 ps on the low-power derivative (to
u_value_buffer.read_data[68]), under the repair's 10 ps margin; the
repair put one hold buffer on each.

The final netlist of each run is equivalent to its revision 3 RTL
(``make ... eq EQ_NETLIST=build/.../flow/final.v``, EQUIVALENT, 32 to 48
s each).

4 Sign-off
==========

The first sign-off run of r3-01 failed on frozen and goals, because the
configuration named revision 3's own final layout as the start
("frozen.start is the final layout itself"); every other check passed.
With revision 2's layout as the start, ``signoff run --only frozen``
passed on all five configurations, with the figures above.

The five sign-off runs then ran one after the other, ``make ECO=rev3
signoff RECORD=1`` with each configuration's GRADE or VARIANT, r3-01 at
commit f3b32c3 and the other four at 3de5a53, in the checkout where every
layout above had been built. Each ended in SIGNOFF PASS with 31 checks
passed, and every own check passed: the list check on the four netlists
(0 outside the list), scan shift through the eight chains of the final
netlist, reset X on the RTL and the final netlist, the floorplan check,
the view check (35 of 35 items), the abstract pin comparison, and on
r3-05 the clock slew check at every corner.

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

Setup at SS is each start's, to the tenth of a picosecond, and power
changes by at most 0.01 mW. Hold at FF falls on the new hops: at 943 ps
from +16.1 to +11.9 ps, where the flow's report names the hop from
u_apb_regs.settle[1] into release_wait[2], and in the compact's shift
mode to +10.4 ps. The mutant survivors are
revision 2's four in every configuration. The checkout also held edits
of the documents, the specification and the interface among them, that
were committed after the runs; the interface's port tables, which the
view check reads, were not among the edits.

.. image:: ../doc/layout_rev3.png
   :width: 600

The picture (``make ECO=rev3 eco-picture``) shows r3-01's patch cells in
green and their nets in yellow, in the north-west corner of the core
beside the handshake registers; the long nets are the scan hops to the
three chains that the new flops joined.

5 Not done here
===============

- The records were made in the working checkout, not on a separate clean
  checkout; the seven earlier configurations' final DEFs rebuilt bit for
  bit there, and revision 3's layouts were built there for the first
  time.
- The lockstep runs of the wide and low-power derivatives compare them
  with revision 2, not with revision 3; the derivatives at revision 3
  rest on revision 3's bench and on equivalence.
