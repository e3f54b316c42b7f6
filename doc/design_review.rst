.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews
.. ----------------------------------------------------------------------------

==========================
Moguer-SCE design review
==========================

The plan was reviewed against the requirements by reviewers who had
no part in it. Each finding below was shown by a concrete failing case.
The table gives the case, its severity, the fix now in the specification
and the bench run or flow run that covers it. Bench runs are named by
their plusargs.

1 First review
==============

The first review found nine faults, R1 to R9.

==== ======== ============================================================= ============================================================ ======================================
Id   Severity Failing case                                                  Fix                                                          Covered by
==== ======== ============================================================= ============================================================ ======================================
R1   High     Forming the cached product P had no issue slot, so every      Round-1 weights are written to the fold buffers and read     test=shapes (slice cycles equal to the
              segment change stalled both round-1 passes; 255 one-row       back by the fold; each new P takes four cycles inside the    model in each shape); test=workload
              columns added 2,528 cycles; empty columns cost table reads    evaluate slot; the load unit drops empty columns
R2   High     Weights past the last column were not zeroed; a slice         q and w are zero at and beyond E in both round-1 passes      test=short (slices ending at 601 and
              ending at 601 used a stale column-eq word in g(2)                                                                          4,000 after a 256-column slice)
R3   High     A load commanded at start overwrote the store between the     Every target is locked from start to the end of the round-1  test=loadlock
              round-1 passes while the engine waited for r1                 fold; a start is refused while a load is incomplete
R4   High     A core reset alone cleared the acknowledge side, and the      Reset states cross both ways; a pending command is aborted;  test=core_reset, test=apb_reset,
              core ran a pending command twice                              the core acts only after seeing the request low              test=resets
R5   High     Scan enable held in every mode, so registers behind clock     func holds scan_mode and scan_en at 0; shift holds only      CI early sign-off in both modes; an
              gates went unclocked in shift                                 scan_mode and times scan_en                                  unclocked-register check after the
                                                                                                                                         clock tree (first full pass)
R6   Medium   Round-1 evaluation latency was not measured and had two       The count starts at the last read of any memory and pauses   FIGURE eval_latency in every run;
              products in series after the last read (26 cycles at L = 6)   on tr_out back-pressure; round 1 reads the last store word   test=stalls
                                                                            after its weights are formed
R7   Medium   The latency record crossed bit by bit and could read back a   Multi-bit status crosses as held data under the request and  test=status; crossings at sign-off
              value it never held                                           acknowledge
R8   Medium   Multiplier counts other than four missed the throughput goal  Packed issue with a partial sum per coefficient, built at    Unit bench of the multiply array at 3
              (92,000 to 120,000 against 84,000)                            three; open at five and six, where the array takes one       to 6; the goal at the chosen count,
                                                                            four-product issue a cycle. Four was chosen at synthesis     four (test=workload)
R9   Low      Table loads outran their macros: four prefix entries a beat   A prefix beat is taken once the previous one has drained;    test=loadlock (tables loaded with
              into a 32-bit macro, and no write mask on the row-eq macro    a row-eq word is written on its high beat                    pk_valid held high)
==== ======== ============================================================= ============================================================ ======================================

2 Second review
===============

The second review worked four cases through the plan. Each held for the
plan and is fixed in the specification.

==== ======== ============================================================= ============================================================ ======================================
Id   Severity Failing case                                                  Fix                                                          Covered by
==== ======== ============================================================= ============================================================ ======================================
S1   High     "Load incomplete" and "offset error" crossed through separate The core decides every verdict from its own state and        test=status (start right after a bad
              synchronizers, so a start in the one pclk cycle between them  returns it with the acknowledge; apb_pready stays low until  prefix load; second start after an
              was accepted on a bad prefix table                            it arrives                                                   accepted one)
S2   High     After a core reset a leftover challenge was taken as the next A tr_in beat is taken only while a round waits for its        test=challenge, test=core_reset
              slice's r1, shifting every later challenge                    challenge; others are discarded and counted
S3   High     A core reset during a load left half-written tables that a    Each target has a valid flag, cleared by a core reset and at test=core_reset
              later start accepted                                          load acceptance; a start needs all four
S4   Medium   A result sum of p could be sent as 0x7F000001, and inputs of  Every lane sent is canonical; every lane received has bit 31 test=values
              p or more were undefined                                      ignored, and a 31-bit value v of p or more is used as v − p
==== ======== ============================================================= ============================================================ ======================================

3 Register faults of releases 1.1 and 1.2
=========================================

A read-through of the released RTL against the Moguer-SCE interface found
two faults at the registers. The bench of revision 2 shows each on the
released RTL, where every one of its runs fails, and each is fixed in
revision 2 by a functional ECO on the routed layouts (Moguer-SCE
interface, section 9).

==== ======== ============================================================= ============================================================ ======================================
Id   Severity Failing case                                                  Fix                                                          Covered by
==== ======== ============================================================= ============================================================ ======================================
E1   Medium   presetn alone pulsed for 30 ns while a slice runs with all    The slave holds apb_pready low for two pclk periods after    test=apb_reset (first STATUS after
              four tables valid: the first access after it, a STATUS read,  the APB reset, until the synchronizers carry the core's      presetn alone, 14 times: mid-slice,
              returned 0x00000001 (core in reset, idle, no valid table)     state; the first access then reads 0x07A                     after it, mid-load and with a load
              where 0x07A was due, since the status and core-reset                                                                       waiting on the round-1 lock)
              synchronizers restart with the APB domain
E2   Low      LATENCY read 19 in rounds 2 to 12 and 15 in round 1, one      The latency count is loaded with 1 as it is armed, so it     Every run: the bench measures the
              cycle less than the definition, which the bench measures as   counts the cycle after the read; the interface defines the   latency from the macros' reads, which
              20 and 16 from the macros' last read to the first g(2)        count with that cycle and the presentation cycle included    the revision's macro model counts,
              presentation                                                  and the specification gives 20 and 16                        and tr_out, and compares every
                                                                                                                                         LATENCY read with it
==== ======== ============================================================= ============================================================ ======================================


4 Review of the compact derivative's floorplan
==============================================

The compact derivative's floorplan (Moguer-SCE specification, section 8)
was reviewed before its layout was judged, by a reviewer who had no part
in it, against the requirements, the specification and the interface.
The review found nine faults, C1 to C9, and the table gives each with the
fix now in the specification, or the reason for none, and the run that
covers it. The runs are recorded in Moguer-SCE runs (runs cp-01 to cp-03
and rel-1.4c).

==== ======== ============================================================= ============================================================ ======================================
Id   Severity Failing case                                                  Fix                                                          Covered by
==== ======== ============================================================= ============================================================ ======================================
C1   High     The requirements fix the block's outline at 52% starting      None: the derivative is asked for at 60%, with limits of its The compact's sign-off (die area
              utilization, and the derivative is sized at 59.99%            own that are the block's but for the die-area goal           67,700 to 67,715 um²), rel-1.4c
C2   High     The plan gave no routing budget for the 28.05 um band: 945    Section 8.4 gives the band's tracks and its busiest cut, and Global route of cp-02 and cp-03 (no
              horizontal tracks against 1,237, and about 670 needed at      judges the global route against the full capacity and the    edge over its full capacity),
              x = 249 um against 708 after the router's reserve             detailed route by its violations                             detailed route (0 violations)
C3   Medium   The free area of 20,700 um² counted the row ends that the     Section 8.7 gives about 16,700 um² and 51%, against 28% in   Global placement of cp-03 (free area
              plan soft-blocks: 8,600 um² of cells need 51% of 16,773 um²,  the block                                                    and least feasible density)
              not 42%
C4   Medium   tr_out moved 16.4 um east while the row moved 21.6 um west,   Kept at the east limit: the head register does not follow    Placement of cp-01 and cp-02 (head
              so tr_out_ready stands 120.5 um from the die's centre, and    the pins (410 to 451 um with tr_out at the block's relative  register), port paths of cp-02 and
              the last pin's shape ended 4.5 nm past the centre half        place, 428 to 491 um moved east); one track west so that the cp-03 (tr_out_ready +55.9 and +51.1
                                                                            last shape lies inside the centre half                       ps, +78.5 ps in release 1.1), rel-1.4c
C5   Medium   The west group at six tracks took 31.1 um beside a 28.05 um   Five tracks a pin (0.24 um), same order, doubled pitch for   Floorplan check of cp-03 (pins beside
              band: 18 pins faced the row's west end, nine on the M4 tracks the clocks and gaps: 86.316 to 112.236 um, clk 1.4 um below  the band, without the derivative's
              of value bank 7's address and control pins, clk 4.1 um off    the trunk; the floorplan check's exception for the           exception), rel-1.4c
              the trunk, and the floorplan check was relaxed for it         derivative is removed
C6   Low      The supply straps' x positions were edges, not centres; M8    Section 8.5 gives centres, the straps at each end and M8's   The view check of the compact's
              runs east to west, so all eleven M8 straps cross each end;    direction, and bounds the claim to copies on a 21.6 um step  abstract (supply access), rel-1.4c
              the claim on chip grids held only for copies on 21.6 um steps
C7   Low      No static IR figure for the compact, with 13.6% less core and Section 8.5 takes the figure from the sign-off run            The compact's sign-off (ir), rel-1.4c
              two fewer supply pins of each rail
C8   Low      "Every register within 14 um of the trunk" failed above the   Section 8.6 limits the claim to the band and names the       The compact's sign-off (clocks),
              prefix and row-eq tables, whose clock buffers lie 57 and 51   pockets' own branches                                        rel-1.4c
              um below it
C9   Low      The interface gave revision 2 one pin plan and abstract, and  Section 8 names the source; the interface's revisions        --
              the compact, with the same ID, has others; its source was not section says that the compact has its own outline, pins and
              named                                                         abstract and the same ID
==== ======== ============================================================= ============================================================ ======================================


5 Review of the wide-memory derivative's plan
=============================================

The wide-memory derivative's plan (Moguer-SCE specification, section 9)
was reviewed before its RTL and layout, first by its own authors (W1 to
W4), then by a reviewer who had no part in it, against the requirements,
the specification and the interface (W5 to W13). The table gives each
fault with its fix, now in the specification, or the reason for none,
and the test or run that covers it. The runs are recorded in Moguer-SCE
runs (runs wd-01 onwards).

==== ======== ============================================================= ============================================================ ======================================
Id   Severity Failing case                                                  Fix                                                          Covered by
==== ======== ============================================================= ============================================================ ======================================
W1   Medium   Channels sized at 20 and 12 um would run 114% and 143% of     Channels of 23.5 and 17.7 um from the pins that face them;   Global route of wd-01 (4 overflowing
              their usable tracks, and a centred row would move the store   the row is built outwards from the store at 231.930 um       edges over the row), floorplan check
              2.9 um under the pk pins                                                                                                   (store x, channels, pk pins over the
                                                                                                                                         store's pairs) and its bad cases
W2   Low      Without the select, round 12's lone even write would store    The low half of the data input takes the bus for the pass's  The buffer's unit bench (lone even
              the bus in the odd half and leave round 11's held word in     last word when it is even                                    write read back from the even half)
              the even half
W3   Low      The saving is not eight macros' whole power: data-pin power   Section 9.5 gives the saving as a range, and the measured    Comparison table's power parts
              stays                                                         saving's parts (finding F1, section 6)                       (47.0 mW saved in the macros: 24.0
                                                                                                                                         flat 3 mW a macro, 22.0 clock
                                                                                                                                         energy, 1.0 leakage, almost no pin
                                                                                                                                         power)
W4   Low      A lockstep compare on netlists fails on scan_out, because     The lockstep run compares the functional outputs, and leaves The lockstep run
              chains stitched by location end on other flops                scan_out out on netlists
W5   Medium   The requirements fix two buffers of eight 256x128 macros and  None: the derivative is asked for with limits of its own     The derivative's sign-off on its own
              23 macros, and the derivative has 15                          (the block's, with a budget for the 256x256 macro); the      limits, and the list check's count
                                                                            block keeps the requirements' macros                         of 15 macros
W6   Medium   The free ends grow to 55.3 and 60.7 um, and the outer macros  Kept open: cells there serve the outer macros' 523 pins,     Global route of wd-01 (no overflow at
              face them with 523 pins each; section 8 soft-blocked the      and the block's 47.5 um ends held no read logic. Judged at   the ends) and the read paths of the
              compact's narrower ends to keep read logic off them           global route and on the read paths                           records
W7   Low      The channel table counted 534 or fewer pins at the tables,    Section 9.3 lists every channel, the block's 788-pin channel  Global route of wd-01 (channels)
              but the column-eq and row-eq tables face one channel with     with the pocket that serves it, and calls the new widths
              788 pins                                                      scaled from one measured channel
W8   Low      Passes were given 2048 >> j pairs, which puts the lone even   4096 >> j in round j                                         The buffer's unit bench and the
              write in round 11                                                                                                          lockstep run on the workload
W9   Low      The pair gap is 0.122 um, not the block's 0.072 um, since     Section 9.3 states 0.122 um and the reason                   Floorplan check (pair gap under 0.13
              the 33.25 um macro is no whole number of sites                                                                             um)
W10  Low      No wrapper or model was named for the new macro; the kit's    Section 9.1 names the wrapper and the project's model        The bench and the lockstep run with
              model ORs a write into the old word                                                                                        the project's model
W11  Low      The interface did not name the derivative, and each scan      The interface's revisions section and section 9.2 give the   Scan shift through all eight chains
              chain grows by about 32 flops                                 derivative and its chain lengths                             on the final netlist
W12  Low      The cell estimate left out the load enables and the hold      Section 9.5 counts them                                      Cell counts of the comparison table
              buffers on the holding registers' short paths
W13  Low      The IR estimate scaled a local peak drop by total power       Section 9.5 claims only a drop no higher than revision 2's   The derivative's sign-off (ir)
==== ======== ============================================================= ============================================================ ======================================

6 Review of the low-power derivative's plan
===========================================

The low-power derivative's plan (Moguer-SCE specification, section 10)
was reviewed before its RTL and layout, first by its own authors (L1 to
L4), then by a reviewer who had no part in it, against the requirements,
the specification and the interface (L5 to L14). Finding F1 corrects a
record of release 1.5. The table gives each
fault with its fix, now in the specification, or the reason for none,
and the test or run that covers it. The runs are recorded in Moguer-SCE
runs (runs lp-01 onwards).

==== ======== ============================================================= ============================================================ ======================================
Id   Severity Failing case                                                  Fix                                                          Covered by
==== ======== ============================================================= ============================================================ ======================================
L1   High     An ICGx1 in place of the macro clock buffer gives about 220   The gate has a wrapper of its own with ICGx8DC_ASAP7_75t_L,  Sign-off's slew, setup and hold
              ps of slew at the macro clock pin at TT and 364 ps at SS      49.6 ps of slew at SS and 38.6 ps of delay at 31 fF          items, and the project's clock slew
              with the pin's 25 fF alone (272 and 441 ps at 31 fF; limit    (section 10.2)                                               check at every gate and macro clock
              60 ps, the macro view's largest transition 227 ps) and about                                                               pin on the first routed layout
              130 ps more clock delay at SS, so the worst SRAM read path
              (+129 ps in release 1.1) falls to about −5 ps and hold at
              every macro input loses about 48 ps at FF
L2   Low      The first power split double-counted: clock energy plus the   Section 10.1 splits the 136.17 mW of the macros into the     Comparison table's power parts
              views' leakage exceeded the views' total, the fold-buffer     flat 69.0, clock 63.94, leakage 2.96 and pins 0.26 mW, with
              macros were taken on the core clock, and the store was given  the datapath clock's 64,894 edges and measured accesses
              too few accesses
L3   Low      The 110 mW goal is not in a locked file                       None: it is this change's own target, kept in its            Sign-off's goal item and the
                                                                            configuration as revision 2's [frozen] table is, while every README's row
                                                                            limit comes from the locked block limits
L4   Low      With the gate in the wrapper, the clock tree stage took the   Gates are placed and fixed beside their pins at the          Floorplan check (clock_gates) with a
              macro's clock pin off the gate's output net and stopped on    floorplan stage, found by query. The plan hooked each gate's bad case of a gate moved from its pin,
              "no leaf", and a gate placed only at the clock tree stage     clock pin onto the net that feeds its nearest leaf after the and the clock tree stage's log of each
              would fail a floorplan check run on the placed design         trees; as built (run lp-01 showed those nets over the slew   gate's leaf
                                                                            limit) the macros' pins come off the gates before the trees,
                                                                            the tree builder gives each gate a leaf, and each macro goes
                                                                            back onto its gate, with no buffer
L5   High     The plan's 1.83 mW is a count of revision 2's enables; if the Section 10.1 states that sign-off's power item reads the     Comparison table (clock energy against
              power run charged the gated macro clocks at the core clock's  final netlist's activity over the whole workload run, the    accesses) and the gated wrapper's unit
              rate, or a gate stuck open, no figure would show it           gated nets included; the comparison table sets each macro    bench (an edge exactly in access
                                                                            group's clock energy against its access count                cycles)
L6   Medium   Section 10.4 gave the latch setup as 57 to 75 ps and the loss Section 10.4 corrected, with the worst enable estimated per  The gate_enables path class at
              as the gate's delay plus 25 ps, against the table's 87.1 ps;  macro; the derivative has no 1.2 GHz grade                   placement, after the tree and on the
              the loss is the block's buffer delay at that macro plus 37.1                                                               final layout
              ps, so the worst enable (weight bank 4, behind a BUFx4) keeps
              about +53 ps, not +84, and would fail at 833 ps
L7   Medium   Hooking a gate one level higher clocks it earlier, which      The third fix is a later gate clock, a delay cell ahead of   The gate_enables path class (the fix
              takes time from the enable instead of giving it               its clock pin, with the read budgets derived again           is needed only if the enables fall
                                                                                                                                         short)
L8   Medium   The lockstep run was not defined; the masking argument cited  Section 10.2 cites section 3.4, argues the store and tables, Lockstep run on RTL, the synthesized
              section 9.1, the wide derivative, and gave none for the entry and defines the lockstep run: both designs simulated apart   and the final netlist; the unit bench
              store and the tables                                          under every bench run, every output port recorded at both    (read data held between accesses)
                                                                            clock edges and compared
L9   Medium   The 60 ps limit stands nowhere in the constraints, the        Section 10.2 names sign-off's clock slew limit and the       Project's clock slew check on the
              block's BUFx4 would break it at SS, and each gate adds 5.7 to project's check at every corner; as built the gates are      final layout (every register, gate and
              6.8 fF to a feed net after the tree is built                  sinks of the tree (section 10.3), so the tree builder sees   macro clock pin, both modes, three
                                                                            their load                                                   corners; fails on a weak driver);
                                                                                                                                         stage reports' skew
L10  Medium   The interface did not name the derivative, which reads the    The interface's revisions paragraph names release 1.6 and    Scan shift check (chain lengths) and
              same ID as revision 2                                         says that the ID, ports, pins, registers and chain lengths   the bench's ID read
                                                                            are revision 2's
L11  Medium   The workload behind the goal was not defined, and 67,338 and  Section 10.1 defines the workload run and gives the clock    Sign-off's power item on that run
              67,378 cycles were both quoted                                edges (67,378), the datapath clock's (64,894) and the
                                                                            slice's CYCLES (64,834)
L12  Low      From power-up to the synchronized reset the gates' latches    Section 10.2 states the window; memory content is not valid  Four-state reset check: every gate's
              follow unknown enables, so the macros may see unknown edges   after reset in any case                                      latch known after reset
L13  Low      A gate drives only its macro, outside the chains, so scan     Section 10.2 states it; a functional pass over the memories  Not covered in the block (listed open)
              cannot test its latch or enable                               in chip test covers a stuck gate
L14  Low      Margin over ICGx6p67DC 8.7 ps, not 10; the clock pin is 5.7   Section 10.2 corrected                                       None needed
              to 6.8 fF, not 6.2
F1   Low      Release 1.5's records explained the wide derivative's 46.9    Section 9.5, the integration datasheet's section 10, the     Comparison table of release 1.5
              mW saving as clock, leakage and pin power. It is 24.0 mW of   README and row W3 give the parts, and say that half the      (make wide-compare) and the
              the flat 3 mW a macro for eight fewer macros, 22.0 mW of      saving follows from the flat 3 mW a macro                    wide derivative's power report
              view clock energy and 1.0 mW of view leakage, with almost no
              pin power
==== ======== ============================================================= ============================================================ ======================================
