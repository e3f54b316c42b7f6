.. ----------------------------------------------------------------------------
.. interface.rst  Moguer-SCE ports, registers and transfers
.. ----------------------------------------------------------------------------

================================
Moguer-SCE interface
================================

This document gives what is seen at the ports and registers of moguer_sce,
fully enough to verify the block from. It describes revision 3 of the
block, released as 1.7; section 9 gives what revision 2 (release 1.3) and
releases 1.1 and 1.2 do differently. The arithmetic, the schedule and the budgets are in the
Moguer-SCE specification.

1 Ports
=======

The block has four interfaces and a scan port. All data ports are
synchronous to clk except the APB port, which is synchronous to pclk. The
table lists every port.

============== ===== ===== ====== ===== ================================================
Port           Dir   Width Clock  Edge  Function
============== ===== ===== ====== ===== ================================================
clk            in    1     --     West  Core clock, 943 ps
rst_n          in    1     async  West  Core reset, active low
pclk           in    1     --     West  APB clock, 5.0 ns, asynchronous to clk
presetn        in    1     async  West  APB reset, active low
pk_valid       in    1     clk    South Packed stream beat valid
pk_ready       out   1     clk    South Packed stream beat accepted
pk_data        in    128   clk    South Packed stream beat
tr_in_valid    in    1     clk    North Challenge beat valid
tr_in_ready    out   1     clk    North Challenge beat accepted
tr_in_data     in    128   clk    North Challenge, one extension element
tr_out_valid   out   1     clk    North Transcript beat valid
tr_out_ready   in    1     clk    North Transcript beat accepted
tr_out_data    out   128   clk    North Round evaluation or final claim
tr_out_last    out   1     clk    North Last beat of a slice
apb_psel       in    1     pclk   West  APB select
apb_penable    in    1     pclk   West  APB enable
apb_pwrite     in    1     pclk   West  APB write
apb_paddr      in    12    pclk   West  APB byte address
apb_pwdata     in    32    pclk   West  APB write data
apb_prdata     out   32    pclk   West  APB read data
apb_pready     out   1     pclk   West  APB transfer done
apb_pslverr    out   1     pclk   West  APB error response
scan_en        in    1     clk    West  Scan shift enable
scan_mode      in    1     --     West  Scan mode, static
scan_in        in    8     clk    West  Scan chain inputs
scan_out       out   8     clk    West  Scan chain outputs
============== ===== ===== ====== ===== ================================================

A transfer on pk, tr_in and tr_out takes place in a cycle in which valid
and ready are both high at the rising edge of clk. While valid is high and
ready is low, the sender holds valid and data unchanged. Outputs of the
block are driven from registers.

In functional use scan_mode and scan_en are held low. In scan mode the APB
domain is clocked by clk, so all eight chains shift on one clock.

2 Data formats
==============

A base element occupies a 32-bit lane. An extension element
a0 + a1·X + a2·X² + a3·X³ of F_p[X]/(X⁴ − 3), with p = 2³¹ − 2²⁴ + 1,
occupies 128 bits, coefficient k in bits [32k+31:32k].

Every lane that the block sends is canonical, in 0 to p − 1. Every lane
that the block receives as a field value has bit 31 ignored, and its
31-bit value v is used as v − p when it is p or more. The sender may
therefore send any 32-bit code.

3 Packed stream
===============

A load is commanded over APB with its target and beat count (section 6),
and its beats then arrive on pk. Beat n of a load is written to word n of
its target. The targets and their beat formats are listed below.

====== =========== ========= ===================================================
Target Table       Max beats Beat n carries
====== =========== ========= ===================================================
0      Store       1,024     Entries 4n to 4n+3, entry 4n+j in lane j
1      Column-eq   256       eq_col(n), an extension element
2      Row-eq      128       Beat 2a: eq_lo(a); beat 2a+1: eq_hi(a) (a = 0 to 63)
3      Prefix      64        End offsets of columns 4n to 4n+3, lane j bits [12:0]
====== =========== ========= ===================================================

The end offset of column c is the dense index one past its last entry, so
column c covers end(c−1) up to end(c), with end(−1) = 0. A column whose end
offset equals the previous one is empty. Bits 31:13 of a prefix lane are
ignored. A prefix load is in error when an end offset is below the previous
one or above 4,096. The error is recorded and the load still completes.

pk_ready is low unless a load is active and its target is free. A target
is locked from the acceptance of a start to the end of that slice's round-1
fold pass. A load accepted while its target is locked waits, with pk_ready
low, until the lock ends. Store, column-eq and row-eq loads stream at one
beat a cycle: once pk_ready has risen for such a load it stays high until
the load's last beat is taken, except while the target is locked. A prefix
beat is taken only once the previous one has been written, so the pattern
of pk_ready in a prefix load is free. A row-eq word is written on its high
beat. Beats offered while no load is active are not taken.

A target is valid once a load of it has completed (for the prefix table,
without error). A load completes by the fourth clk edge after its last
beat is transferred. Its valid flag is cleared when a load of it is
accepted and by a core reset. A load of fewer beats than the maximum
leaves the higher words as they were.

4 Transcript port
=================

Each slice sends 26 beats on tr_out and takes 12 challenges on tr_in, in
the order shown below.

===== ============================== =========== =========
Step  tr_out beat                    tr_out_last tr_in
===== ============================== =========== =========
1     g(0) of round 1                0
2     g(2) of round 1                0
3                                                r1
...   g(0), g(2), r_j of rounds 2 to 12
37    Final value V                  0
38    Final weight W                 1
===== ============================== =========== =========

tr_in_ready is high whenever the core is out of reset. A round waits for
its challenge from the cycle after its g(2) beat is transferred on tr_out.
The first tr_in transfer in a cycle in which the round waits is taken as
its challenge r_j. Every other tr_in transfer is discarded and counted in
DROPPED. A challenge sent before it is asked for, or left over from before
a core reset, is therefore lost, and the sender must send the challenge
again once the g(2) beat has been transferred.

tr_out_valid may stay high for any number of cycles. The block never
withdraws a beat, and it needs no tr_out_ready to make progress inside a
round.

5 APB port
==========

The APB port is an APB3 slave on pclk. A transfer has a setup cycle
(apb_psel high, apb_penable low) and one or more access cycles, and ends
in the access cycle in which apb_pready is high. Plain register accesses
end in their first access cycle. Commands (LOAD, START) and snapshot reads
(LATENCY, CYCLES, DROPPED) hold apb_pready low until the core has answered
over the command handshake, which takes about three pclk periods. Every
other access, to an unlisted address or a write to a read-only register
included, ends in its first access cycle. While the APB domain is in
reset, and for two pclk periods after it, apb_pready is low (section 8).
apb_pslverr is valid in the cycle in which apb_pready is high.

An access to an address that is not listed, a write to a read-only
register and a refused command end with apb_pslverr high. A refused
command changes nothing in the core. A read of LOAD or START reads zero
without apb_pslverr and starts nothing.

6 Registers
===========

The registers are 32 bits wide at the byte addresses below. Bits not
listed read as zero and are ignored on write.

======= ========= ====== =========== ==========================================
Address Name      Access Reset       Content
======= ========= ====== =========== ==========================================
0x000   ID        RO     0x5CE0MM03  [31:16] 0x5CE0, [15:8] multipliers MM, [7:0] revision
0x004   COLUMNS   RW     0           [8:0] column count C of the next slice
0x008   LOAD      WO     --          Command: [1:0] target, [26:16] beat count
0x00C   START     WO     --          Command: any write starts a slice
0x010   STATUS    RO/W1C 0x1         See the table below
0x014   LATENCY   RO     0           Snapshot: [7:0] largest evaluation latency
0x018   CYCLES    RO     0           Snapshot: [31:0] slice cycle count
0x01C   DROPPED   RO     0           Snapshot: [15:0] discarded tr_in beats
0x020   VERDICT   RO     0           [2:0] verdict code of the last command
======= ========= ====== =========== ==========================================

With four multipliers ID reads 0x5CE00403. The revision field is 0x03 in
revision 3, 0x02 in revision 2 and 0x01 in releases 1.1 and 1.2.

STATUS gathers single-bit state. Bits 0 to 7 are the core's state passed
through two-flop synchronizers, so they lag it by up to three pclk periods
and may change in different cycles. Bits 8 and 9 are set by the APB side
and cleared by writing 1.

==== ============== ==========================================================
Bit  Name           Meaning
==== ============== ==========================================================
0    CORE_RESET     The core is in reset
1    BUSY           A slice is running (from its start to its last beat)
2    LOADING        A load has been accepted and has not completed
3    VALID_STORE    The store is valid
4    VALID_COLEQ    The column-eq table is valid
5    VALID_ROWEQ    The row-eq table is valid
6    VALID_PREFIX   The prefix table is valid
7    OFFSET_ERROR   The last prefix load was in error. Cleared when a prefix
                    load is accepted, and set within four clk cycles of a beat
                    that holds a bad end offset
8    REFUSED        A command was refused (W1C)
9    ABORTED        A command was aborted by a core reset (W1C)
==== ============== ==========================================================

The core decides whether a command is accepted, from its own state in the
cycle in which it takes the command, and returns its verdict with the
acknowledge. The APB transfer ends when the verdict arrives. The verdict
codes and the order in which the reasons are checked are listed below;
the first that applies is returned.

==== ============== ======================================================= ========
Code Name           Reason                                                   Applies
==== ============== ======================================================= ========
0    ACCEPTED       --                                                       all
7    CORE_RESET     The core is in reset, or entered reset while pending     all
6    BAD_LOAD       Beat count 0 or above the target's maximum               LOAD
2    LOAD_ACTIVE    A load is active (accepted and not complete)             LOAD, START
1    BUSY           A slice is running                                       START
5    OFFSET_ERROR   The last prefix load was in error                        START
3    NOT_VALID      One of the four targets is not valid                     START
4    BAD_COLUMNS    C is 0, above 256, or above four times the prefix beats  START
==== ============== ======================================================= ========

A snapshot read returns the core's figure as held data under the same
handshake, so every bit of it belongs to one cycle. A snapshot read while
the core is in reset ends with apb_pslverr high and reads zero.

LATENCY is the largest evaluation latency of the current slice, or of the
last one once it has ended; it is cleared when a start is accepted. The
evaluation latency of a round is the number of clk cycles from the cycle
after its last memory read up to and including the cycle in which its g(2)
beat is first presented on tr_out, less the cycles before that one in which
tr_out_valid is high and tr_out_ready is low. The last memory read is the
cycle in which the macro's enable is high at its clock edge: the entry
store's in round 1, the fold buffers' in rounds 2 to 12. A last read in
cycle 100 and a first presentation in cycle 120, with no stall between,
give 20. CYCLES counts clk cycles from the cycle after a start
is accepted up to the cycle in which the final weight is transferred, less
the cycles in which a round waits for its challenge and those in which
tr_out_valid is high and tr_out_ready is low. DROPPED counts discarded
tr_in beats since the core's reset and wraps at 2¹⁶.

7 Where requests meet
=====================

The table gives the outcome wherever two requests can meet on one address
or resource.

=========================================== ==================================================
Case                                        Outcome
=========================================== ==================================================
LOAD while a load is active                 Refused, LOAD_ACTIVE
LOAD of a target locked by a running slice  Accepted; the load waits with pk_ready low
LOAD during rounds 2 to 12                  Accepted and runs; the running slice is unaffected
START while a slice runs                    Refused, BUSY
START while a load is active or waiting     Refused, LOAD_ACTIVE
Command while another is pending            Cannot occur: apb_pready is low until the verdict
Command while the core is in reset          Refused, CORE_RESET
Core reset while a command is pending       Aborted: apb_pslverr, ABORTED set, CORE_RESET code
Challenge before its round waits            Discarded and counted in DROPPED
Two reads of COLUMNS and a write            Plain register: APB transfers are sequential
Round-1 weights and folds in place          Hidden: no port shows the buffers
tr_out back-pressure                        Beats wait; CYCLES and LATENCY leave the cycles out
pk_valid with no load active                Beat not taken
=========================================== ==================================================

A command set up within three pclk periods after rst_n falls may set
either REFUSED or ABORTED; its verdict is CORE_RESET.

8 Resets
========

rst_n resets the core (the clk domain) and presetn resets the APB domain.
Each is asynchronous at its pin, is synchronized in its own domain and
acts on every register of that domain synchronously. Either may be
asserted alone, at any time. Each must stay low for at least 30 ns, which
covers the three pclk periods that the other domain needs to see it and
the three clk periods of its own synchronizer.

A core reset alone ends a running slice and any load, clears the four
valid flags, the offset error and the counters, and empties the
transcript buffers. Memory content is kept but no longer valid. While it
lasts pk_ready, tr_in_ready and tr_out_valid are low, and commands are
refused with CORE_RESET. A command that was pending is aborted. The core
takes a request only after it has seen the request line low, so a command
never runs twice.

An APB reset alone clears COLUMNS, STATUS bits 8 and 9 and VERDICT, and
withdraws a pending request. A running slice and an active load go on. A
command that was pending when the APB reset came may still have been
carried out by the core. A START carried out so uses the C that COLUMNS
held when it was sent. The host learns the state from STATUS.

After an APB reset the STATUS bits of the core (bits 0 to 7) must pass
through their synchronizers again, which restart with the APB domain. The
slave therefore holds apb_pready low for two pclk periods after the APB
domain leaves reset, and serves an access only once the synchronizers carry
the core's state. The first access after an APB reset alone thus reads the
core as it is: with a slice running and all four tables valid, STATUS
reads 0x07A. A host can read STATUS first to learn whether a command that
was pending when presetn fell has been carried out.

An access in the first cycle after a core reset ends is served once the
synchronizer has released the domain. The APB domain sees the core's reset
through a synchronizer of its own, whose copy lags the core by up to three
pclk periods. In revision 3 a command or snapshot read that meets that copy
still high waits for it with apb_pready low, for up to three pclk periods,
and then goes to the core, which decides it. It is refused with CORE_RESET,
or ends with apb_pslverr high, only if the copy is still high after the
third. A command or snapshot read set up in the first pclk cycle after
rst_n rises, or later, is therefore served, and one set up within the two
pclk periods before rst_n rises may be served too. In releases 1.1 and 1.2
and in revision 2 such an access is answered at once from the copy, so one
set up in the first pclk cycle after rst_n rises can be refused with
CORE_RESET.

9 Revisions
===========

Revision 3 (release 1.7) is revision 2 with one change at the command
handshake, made as a functional ECO on revision 2's layout of each grade
and on the layout of each derivative. The ports, the pin plans and the
abstracts are unchanged. The table gives each difference from the earlier
revisions and the bench runs that tell them apart, named by their
plusargs.

=============================== ============================== ============================== ==========================
Behaviour                       Revision 3 (release 1.7)       Revision 2, releases 1.1 and   Bench runs
                                                               1.2
=============================== ============================== ============================== ==========================
ID[7:0]                         0x03 (ID 0x5CE00403 at four    0x02 in revision 2, 0x01 in    every run
                                multipliers)                   releases 1.1 and 1.2
Command or snapshot read set up Served: it waits up to three   Answered at once from the      test=first_access,
in the first pclk cycle after   pclk periods for the APB       copy: a command can be         test=core_reset
rst_n rises, presetn high       domain's copy of the core's    refused with CORE_RESET and a
                                reset to clear, and the core   snapshot read can end with
                                then decides it (section 8)    apb_pslverr high and read zero
Command set up in the two pclk  Refused with CORE_RESET, or    Refused with CORE_RESET        test=first_access
periods before rst_n rises      served as above
Command or snapshot read set up Refused with CORE_RESET, or    Refused with CORE_RESET, or    test=first_access,
while the core is in reset      apb_pslverr high, after three  apb_pslverr high, as soon as   test=core_reset
                                pclk periods of wait           the request is taken
=============================== ============================== ============================== ==========================

Every other register, port and transfer behaves alike in revision 3 and
revision 2. Releases 1.1 and 1.2 answer an access after a core reset as
revision 2 does, and stay as released.

Revision 2 (release 1.3) is release 1.1 and the 1.2 GHz grade of release
1.2 with three changes at the registers, made as a functional ECO on each
released layout. The ports, the pin plan and the abstract are unchanged.
The table gives each difference and the bench runs that tell the
revisions apart, named by their plusargs.

=============================== ============================== ============================== ==========================
Behaviour                       Revision 2 (release 1.3)       Releases 1.1 and 1.2           Bench runs
=============================== ============================== ============================== ==========================
ID[7:0]                         0x02 (ID 0x5CE00402 at four    0x01 (ID 0x5CE00401)           every run
                                multipliers)
First access after an APB reset apb_pready low for two pclk    Served at once; STATUS reads   test=apb_reset
alone                           periods after the APB reset;   0x00000001 (core in reset,
                                STATUS reads the core's state  idle, no valid table) until
                                                               the synchronizers refill
LATENCY                         As defined in section 6: 16 in One cycle less: 15 in round 1, every run that reads
                                round 1, 20 in rounds 2 to 12  19 in rounds 2 to 12           LATENCY
=============================== ============================== ============================== ==========================

Commands and snapshot reads wait for the acknowledge in either revision,
so they were never served from unsettled state. Every other register,
port and transfer behaves alike in both.

The compact derivative (release 1.4) is revision 2 laid out anew, from the
released RTL with revision 2's changes, in a smaller outline. Its ports,
registers and behaviour, ID 0x5CE00402 included, are revision 2's, and
only its outline, pin positions and abstract differ. The ID therefore
does not tell the two layouts apart. The Moguer-SCE specification,
section 8, gives its pin plan, and the Moguer-SCE integration datasheet
its abstract.

The wide-memory derivative (release 1.5) is revision 2 with each fold
buffer on four 256x256 macros instead of eight 256x128 macros, laid out
anew in the block's outline. Its ports, pin positions, supply pins,
registers and behaviour, ID 0x5CE00402 included, are revision 2's, and
every port behaves as revision 2's in every cycle. The ID does not tell
it apart from revision 2 or the compact derivative. Its scan chains hold
1,298 or 1,299 flops each, against 1,266 or 1,267 in revision 2, so a
chip test that shifts the chains must count the longer chains. The
Moguer-SCE specification, section 9, gives its organization, and the
Moguer-SCE integration datasheet its views and figures.

The low-power derivative (release 1.6) is revision 2 with a clock gate in
front of every SRAM macro, laid out anew in the block's outline. Its
ports, pin positions, supply pins, registers and behaviour, ID 0x5CE00402
included, are revision 2's, and every port behaves as revision 2's in
every cycle. The ID does not tell it apart from revision 2 or the other
derivatives. Its scan chains hold 1,267 flops each, against 1,266 or
1,267 in revision 2, since the gates are not scan cells. Scan does not
test the gates, so a chip test that covers the memories with a
functional pass also covers them. The Moguer-SCE specification, section
10, gives the gates, and the Moguer-SCE integration datasheet its views
and figures.

Each of the three derivatives also exists at revision 3 (release 1.7),
made by revision 3's functional ECO on its layout: ID 0x5CE00403, and
revision 3's answer to an access after a core reset. Its outline, pins,
supply pins and abstract are the derivative's. The three new flops of the
patch join three of the shortest scan chains, so revision 3 at either
grade and the compact and low-power derivatives hold 1,267 or 1,268 flops
a chain, and the wide-memory derivative 1,298 or 1,299.
