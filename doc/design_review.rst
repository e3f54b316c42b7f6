.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews
.. ----------------------------------------------------------------------------

==========================
Moguer-SCE design review
==========================

The plan was reviewed twice against the requirements by reviewers who had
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
S4   Medium   A result sum of p could be sent as 0x7F000001, and inputs of  Every lane sent is canonical; every lane received is taken   test=values
              p or more were undefined                                      modulo p, bit 31 ignored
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

