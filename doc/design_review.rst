..
   ============================================================================
   design_review.rst : review findings and their coverage
   ============================================================================

==================================================
Headwind-VRF Vector Execution Block: Design Review
==================================================

.. sectnum::

Findings
========

The architecture was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Every finding
below was shown with its failing case and is fixed in the specification. Rows
DR-1 to DR-13 are the findings of that review. Rows SR-1 to SR-4 come from the
second review, of the refinements made while the specification was written, and
row RT-1 was found while the RTL was written.

A testbench run is named by its plusargs (+test=NAME), a check of the project's
own by its make target, and a layout run by its number in the run table. The
model self-test checks the architectural result where a row names it, and it
passes. The status gives what has run and its result, and "not run yet" where
nothing has. Runs on commit 0f2089b were made at ``MAC_LANES`` = 4. A status at
8 is a run of the RTL with ``MAC_LANES`` = 8, in which all eleven testbench runs
pass, and a status at 4 is a run of the same RTL with ``MAC_LANES`` set to 4 and
the cases generated again for it.

The findings and their coverage are listed below.

======  ==============================================  =========  ==============================================  ==============================================  ==============================
ID      Failing case                                    Severity   Fix                                             Test or run                                     Status
======  ==============================================  =========  ==============================================  ==============================================  ==============================
DR-1    A consumer whose R stage falls in the cycle     serious    The bypass also holds the inputs of every       +test=hazards: distance sweep 1 to 8 on one     passes at ``MAC_LANES`` = 8
        after the producer's W reads the row at the                write port for one more cycle.                  register for ALU, product, read-out,            (hazards), and on 0f2089b at 4
        edge that writes it and gets the old word, and                                                             accumulate, stream-in and copy receive, plain
        no bypass source holds the new value. Holds                                                                and with two-read-cycle bundles.
        for every write source, and for a copy
        consumer pushed from distance 4 to 5 by one
        bubble.
DR-2    A registered ``sout_ready`` lets a beat leave   serious    ``sout_ready`` enables the ``sout_`` registers  +test=workload: 1.00 stream-out beats a cycle.  passes at ``MAC_LANES`` = 8
        only every second cycle, and 6 staging entries             and the staging pop in its own cycle. The       +test=stream: random ``sout_ready``, and        and on 0f2089b: 1.00 beats a
        against a 7 to 9 cycle credit loop cap the                 staging is as deep as the credit loop counted   ``sout_ready`` low for 20 cycles, every beat    cycle out (workload), stream
        output, and every other rate with it, at 0.67              in the RTL, 8 beats.                            and its order checked.                          run
        to 0.86.
DR-3    A one-beat prefetch refills each cycle only if  serious    Two-beat prefetch, read ahead from registered   +test=workload: 1.00 stream-in beats a cycle.   passes at ``MAC_LANES`` = 8
        a pop reaches the buffer read address in its               state.                                          +test=stream: back-to-back stream-in bundles    and on 0f2089b: 1.00 beats a
        own cycle, which the issue path cannot do, so                                                              with ``sin_valid`` gaps.                        cycle in (workload), stream
        the input gives two beats in three cycles.                                                                                                                 run
DR-4    Two copies of one bundle to one cluster: the    serious    The bundle issues, and the copies to one        +test=copies: two and three copies to one       passes on 0f2089b (copies)
        switch drops one while the scoreboard marks                cluster take consecutive switch cycles,         cluster in one bundle, against the model,
        both written, or Q holds the bundle for ever.              waiting up to 3 cycles in their send registers  with a bound on hold cycles.
                                                                   for receive cycles that Q reserves. The
                                                                   scoreboard adds one cycle per cycle of wait.
DR-5    A lane-masked copy writes all eight lanes at    serious    Each copy carries its lane mask, applied at     +test=copies: masked copies read at distances   passes on 0f2089b (copies); model
        the destination, because the copy carries no               the receive write and in the bypass.            4, 5, 6 and after landing. Model self-test for  self-test passes
        mask.                                                                                                      the result.
DR-6    At ``MAC_LANES`` = 4 the upper half of a        serious    ``MAC_LANES`` = 8, the plan's value, because 4  +test=hazards and +test=workload at             passes at 8 (hazards,
        product leaves X2 a cycle later, so a consumer             missed the throughput goal (16 lane MACs a      ``MAC_LANES`` = 8, and again at 4 with the      workload: 32, 4, 4, 1, 1);
        at distance 2 reads stale lanes, and a                     cycle against 31). Product and read-out         cases generated for 4. Model self-test at both  passes at 4 (hazards,
        workload with a MAC in every bundle holds                  written at W, distance 2, accumulate distance   values.                                         workload: 16, 4, 4, 1, 1);
        every second bundle and understates peak                   1. The workload issues a MAC in every bundle                                                    model self-test passes
        power.                                                     and expects 32, 4, 4, 1 and 1 a cycle. At 4,
                                                                   still accepted, they are written once at W+1,
                                                                   distance 3, accumulate distance 2, and the
                                                                   workload issues a MAC every second bundle.
DR-7    An inserted copy that reaches the consumer      serious    The held bundle issues 4 cycles after the copy  +test=copies: remote operands in every cluster  passes on 0f2089b (copies:
        only through its landing register makes the                bundle and takes the operand from ``copy_rx_``  pair, cluster 0 to cluster 3 included, with     consumer 4 cycles after the copy
        consumer issue 5 to 7 cycles after the copy                through its bypass.                             the consumer's beat exactly 6 cycles after the  bundle)
        bundle, beyond the 4-cycle bound.                                                                          previous one.
DR-8    Parity checked on bank reads that the bypass    serious    Even parity, checked only on lanes that an      +test=parity: after reset and after BIST, a     passes on 0f2089b (parity), from
        replaces, on lanes outside a masked write, on              operation takes from a bank (its lane mask,     distance-1 pair on a never-written register     random and all-ones starts too
        never-written rows and in BIST sets the sticky             all lanes for stream-out), never in BIST.       and masked writes leave the sticky bits 0, and
        bits in correct programs.                                                                                  injection sets them. Model self-test for the
                                                                                                                   checked lanes.
DR-9    In shift, an alternating pattern through the    serious    In ``test_mode`` the reset wrapper drives the   make scan-sim: every chain of the final         passes: make scan-sim on the
        reset synchronizer flops pulses the                        asynchronous reset pins straight from the       netlists, alternating pattern, reset ports      final netlists of R22 and V32
        asynchronous resets of the top flops and                   reset port.                                     inactive.                                       (11 and 65 chains, up to 560
        clears chains in mid-shift.                                                                                                                                flops, 592 cycles)
DR-10   BIST started in mid-stream keeps ``sin_ready``  serious    BIST holds ``op_stall`` and ``sin_ready`` and   +test=bist: BIST started in mid-stream and      passes on 0f2089b (bist); make
        high, drops about 61 accepted beats, leaves                waits for the drain. Its end or abort clears    ``trst_n`` in mid-March, then every ``sout_``   bist-sim on the final netlists:
        the pointers on stale rows and corrupts                    the buffer, skid buffers, scoreboard and        beat, ``sin_ready`` and the first stream-in     5,467 cycles
        bundles in I and R. A ``trst_n`` in mid-March              landing registers, and buffered beats are       bundle checked. make bist-sim: the whole
        leaves the same state.                                     stated as discarded.                            sequence through the TAP.
DR-11   The budgets spend the whole 1,078 ps with no    serious    Budgets stated before derate, about 950 ps      Setup at SS in sign-off at each level, and      setup met at SS in sign-off:
        derate. The issue path becomes about 1,080 ps              across a partition edge, and a D stage between  flat timing from the issue register to the D    cluster +3.5 ps (S-C5), top
        with derate, and the ``sin_`` port path keeps              Q and I in every cluster.                       registers of ``u_cluster3``. Layout runs R9     +44.8 ps in func on V32
        4 ps.                                                                                                      and R10.                                        (S-V10); flat timing on R22
                                                                                                                                                                   and V32 +34.98 ps setup in
                                                                                                                                                                   func and +5.34 ps hold at FF
                                                                                                                                                                   in every mode (make
                                                                                                                                                                   flat-timing)
DR-12   Bumps modelled as two offset 50 um grids give   serious    One 50 um array, VDD and VSS alternating. IR    Top-level IR check in sign-off with power       bump list check passes (6 x 7
        twice the bumps of the real array, so IR                   budget at peak split 0.5% cluster, 1.9% top.    sources generated from the 50 um array.         at 50 um, checkerboard);
        passes on the model and misses on silicon.                                                                 make layout-check-bumps: pitch and count of     sign-off IR at the top 0.86%
                                                                                                                   that list.                                      on V32 (S-V10) against 1.9%,
                                                                                                                                                                   cluster 0.21% (S-C5); summed
                                                                                                                                                                   1.07% at peak (make ir-total)
DR-13   About 7,000 top flops on 7 chains break the     serious    Chain counts derived from flop counts: 10       make layout-check: chains after stitching (at   passes: chain check on R22 (11
        600-flop limit, and the east strip is too                  chains a cluster and 18 at the top, east strip  most 600, within 5%, lockup latches). The       of 536 to 537) and V32 (21 of
        narrow for the staging.                                    20 um, top cells recounted at first synthesis.  first-synthesis cell and flop count of each     559 to 560, lockup latches, 44
                                                                                                                   level.                                          cluster chains entering
                                                                                                                                                                   through the RTL's entry
                                                                                                                                                                   latches)
SR-1    A copy waiting in its send register is          serious    Q keeps the send registers in its reservation   +test=copies: a waiting send register,          passes on 0f2089b (copies)
        overwritten when the same cluster issues its               table and holds a bundle whose copy would load  back-to-back copies from one cluster into a
        next copy, while the scoreboard still expects              a send register that still holds a waiting      busy destination.
        the first.                                                 copy.
SR-2    Two slots of one bundle write the same bank     serious    The later slots wait 1 to 3 cycles in holding   +test=banks: two and three writes of one        passes at ``MAC_LANES`` = 8
        (MAC to r4, stream-in to r8), which needs two              registers. Q sends the delays with the bundle,  bundle to one bank, one register written by     (banks), and on 0f2089b at 4;
        writes on one port in W.                                   reserves the ports and holds while they are     two and three slots. Model self-test for the    model self-test passes
                                                                   taken. Same-register lanes follow MAC, ALU,     lane order.
                                                                   stream-in.
SR-3    Clusters with different read counts in one      serious    K is the largest read count over the four       +test=banks: bundles of 1 to 4 read cycles      passes on 0f2089b (banks)
        bundle produce their stream-out quarters in                clusters, sent with the bundle, and every       with exact beat spacing, clusters with
        different cycles, so one beat is split or                  cluster delays all results by K - 1.            different read counts in one beat.
        mixed with the next.
SR-4    A partly valid transfer (``op_valid`` = 0101):  moderate   A cycle with ``op_stall`` = 0 and any           +test=partial: every ``op_valid`` pattern with  passes on 0f2089b (partial)
        if each cluster takes its slot on its own, the             ``op_valid`` bit set is one transfer, a 0 bit   random fields in the empty slots, transfers
        empty clusters take a later slot and the                   is an empty slot, and the four slots are        offered while stalled. +test=random against
        clusters leave lockstep.                                   stored together.                                the model.
RT-1    At ``MAC_LANES`` = 4 a bundle whose MAC, ALU    serious    Write delays 0 to 3, with holding registers     +test=banks: one register written by three      passes at 8 and at 4 (banks);
        and stream-in slots write one register needs a             for delays 1, 2 and 3 on each slot. The design  slots, at ``MAC_LANES`` = 8 and at 4. Model     model self-test passes
        fourth write cycle (W+1, W+2, W+3), because                now runs at ``MAC_LANES`` = 8, where the three  self-test: the writes land at W+1, W+2 and W+3
        the product lands at W+1 and each later slot               writes land at W, W+1 and W+2 and delay 3 is    at 4.
        lands after it. Delays of at most 2 never                  not used.
        place it, so Q holds it for ever.
======  ==============================================  =========  ==============================================  ==============================================  ==============================
