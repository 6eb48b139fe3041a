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
second review, of the refinements made while the specification was written,
row RT-1 was found while the RTL was written, and rows MR-1 to MR-9 come from
the review of the change to eight MAC lanes, which worked cases through the
specification alone.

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
        both written, or Q holds the bundle for ever.              waiting up to 3 cycles (4 at four lanes, MR-5)  with a bound on hold cycles.
                                                                   in their send registers for receive cycles
                                                                   that Q reserves. The scoreboard adds one
                                                                   cycle per cycle of wait.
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
        replaces, on lanes outside a masked write, on              operation takes from a bank (its lane mask,     distance-1 pair on a never-written register     random and all-ones starts too.
        never-written rows and in BIST sets the sticky             all lanes for stream-out), never in BIST.       and masked writes leave the sticky bits 0, and  Lane-mask cases pass at 8 and
        bits in correct programs.                                                                                  injection sets them. Bad lanes outside the      at 4 on e1512de (parity)
                                                                                                                   MAC and ALU masks of every reader, copies and
                                                                                                                   remote operands included, leave them 0, and
                                                                                                                   one reader of each row that takes the bad lane
                                                                                                                   sets its bit. Model self-test for the checked
                                                                                                                   lanes.
DR-9    In shift, an alternating pattern through the    serious    In ``test_mode`` the reset wrapper drives the   make scan-sim: every chain of the final         passes: make scan-sim on the
        reset synchronizer flops pulses the                        asynchronous reset pins straight from the       netlists, alternating pattern, reset ports      final netlists of R35 and V60
        asynchronous resets of the top flops and                   reset port.                                     inactive.                                       (11 and 65 chains, up to 535
        clears chains in mid-shift.                                                                                                                                flops, 567 cycles)
DR-10   BIST started in mid-stream keeps ``sin_ready``  serious    BIST holds ``op_stall`` and ``sin_ready`` and   +test=bist: BIST started in mid-stream and      passes on 0f2089b (bist); make
        high, drops about 61 accepted beats, leaves                waits for the drain. Its end or abort clears    ``trst_n`` in mid-March, then every ``sout_``   bist-sim on the final netlists:
        the pointers on stale rows and corrupts                    the buffer, skid buffers, scoreboard and        beat, ``sin_ready`` and the first stream-in     5,467 cycles
        bundles in I and R. A ``trst_n`` in mid-March              landing registers, and buffered beats are       bundle checked. make bist-sim: the whole
        leaves the same state.                                     stated as discarded.                            sequence through the TAP.
DR-11   The budgets spend the whole 1,078 ps with no    serious    Budgets stated before derate, about 950 ps      Setup at SS in sign-off at each level, and      setup met at SS in sign-off:
        derate. The issue path becomes about 1,080 ps              across a partition edge, and a D stage between  flat timing from the issue register to the D    cluster +5.3 ps (S-C21), top
        with derate, and the ``sin_`` port path keeps              Q and I in every cluster.                       registers of ``u_cluster3``. Layout runs R9     +112.6 ps in func on V60
        4 ps.                                                                                                      and R10.                                        (S-V32); flat timing on R35
                                                                                                                                                                   and V60 +29.32 ps setup in
                                                                                                                                                                   func and +8.09 ps hold at FF
                                                                                                                                                                   in every mode (make
                                                                                                                                                                   flat-timing)
DR-12   Bumps modelled as two offset 50 um grids give   serious    One 50 um array, VDD and VSS alternating. IR    Top-level IR check in sign-off with power       bump list check passes (6 x 7
        twice the bumps of the real array, so IR                   budget at peak split 0.5% cluster, 1.9% top.    sources generated from the 50 um array. make    at 50 um, checkerboard);
        passes on the model and misses on silicon.                                                                 layout-check-bumps: pitch and count of that     sign-off IR at the top 0.69%
                                                                                                                   list.                                           on V60 (S-V32) against 1.9%,
                                                                                                                                                                   cluster 0.32% (S-C21); summed
                                                                                                                                                                   1.01% at peak (make ir-total)
DR-13   About 7,000 top flops on 7 chains break the     serious    Chain counts derived from flop counts: 10       make layout-check: chains after stitching (at   passes: chain check on R35 (11
        600-flop limit, and the east strip is too                  chains a cluster and 18 at the top, east strip  most 600, within 5%, lockup latches). The       of 514 to 515) and V60 (21 of
        narrow for the staging.                                    20 um, top cells recounted at first synthesis.  first-synthesis cell and flop count of each     534 to 535, lockup latches, 44
                                                                                                                   level.                                          cluster chains entering
                                                                                                                                                                   through the RTL's entry
                                                                                                                                                                   latches)
SR-1    A copy waiting in its send register is          serious    Q keeps the send registers in its reservation   +test=copies: a waiting send register,          passes on 0f2089b (copies)
        overwritten when the same cluster issues its               table and holds a bundle whose copy would load  back-to-back copies from one cluster into a
        next copy, while the scoreboard still expects              a send register that still holds a waiting      busy destination.
        the first.                                                 copy.
SR-2    Two slots of one bundle write the same bank     serious    The later slots wait in holding registers: the  +test=banks: two and three writes of one        passes at ``MAC_LANES`` = 8
        (MAC to r4, stream-in to r8), which needs two              ALU slot 1 cycle and the stream-in slot 1 or 2  bundle to one bank, one register written by     (banks), and on 0f2089b at 4;
        writes on one port in W.                                   (1 to 2 and 1 to 3 at ``MAC_LANES`` = 4). Q     two and three slots. Model self-test for the    model self-test passes
                                                                   sends the delays with the bundle, reserves the  lane order.
                                                                   ports and holds while they are taken.
                                                                   Same-register lanes follow MAC, ALU,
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
        and stream-in slots write one register needs a             for delays 1, 2 and 3. The design now runs at   slots, at ``MAC_LANES`` = 8 and at 4. Model     model self-test passes
        fourth write cycle (W+1, W+2, W+3), because                ``MAC_LANES`` = 8, where the three writes land  self-test: the writes land at W+1, W+2 and W+3
        the product lands at W+1 and each later slot               at W, W+1 and W+2, and the holding registers    at 4.
        lands after it. Delays of at most 2 never                  follow the lane count (MR-6).
        place it, so Q holds it for ever.
MR-1    A product at the distance of 2: the hold rule   serious    The hold rule and the bypass text name the      +test=hazards: distance sweep 1 to 8 for        passes at 8 on 8391fe5
        held a consumer whose source is still in X2 at             late take-over: a value still in X1 or X2 in    product and read-out, with exact beat spacing.  (hazards)
        its R stage, while the distance table issues               the read cycle is taken from the ALU result or
        it at 2 with the product taken later, so two               the product register one cycle later.
        readings of the specification give different
        hardware.
MR-2    A product read at the distance of 2 behind a    serious    The late take-over is marked lane by lane by    +test=hazards segment 1: newer stream-in and    passes at 8 on 8391fe5 and at
        newer stream-in write of its register (MUL r5              the bypass's newest-first choice, so it never   ALU writes, masked writes in the product's      4 (hazards)
        at t, SIN r5 at t+1, ADD r6 <- r5 + r7 at t+2)             replaces a newer value or a lane outside the    bundle, masked products. A late take-over that
        takes the product in every lane if the late                producer's mask.                                ignores age or masks fails it.
        take-over ignores age and masks, and so do
        masked writes of r5 in the product's own
        bundle and a product with a mask of its own.
MR-3    A consumer of 2 to 4 read cycles at the         serious    The late value is taken one cycle after the     +test=hazards segment 1: 26 cases of ALU and    passes at 8 on 8391fe5 and at
        distance of 2 behind two back-to-back products             read cycle that reads the register, whatever    MAC consumers of 2 to 4 read cycles. Taking     4 (hazards)
        (MUL r5 at t, MUL r9 at t+1, ADD r6 <- r5 +                the consumer's X1 cycle.                        the value at X1 fails it.
        r13 at t+2, r5 and r13 in one bank) takes r9's
        product if the value is taken at its X1.
MR-4    A bad-parity row overwritten by a product and   minor      Lanes taken by the late take-over are not       +test=parity segments 9 and 10: reads at        passes at 8 on 8391fe5 and at
        read at the distance of 2 sets the parity                  parity-checked.                                 distance 2, 3 and 14 leave the status clear,    4 (parity)
        status, although program order never reads the                                                             and a lane outside the product's mask sets it.
        bad value.
MR-5    At ``MAC_LANES`` = 4 a bundle whose MAC, ALU    serious    A copy waits up to 4 cycles at four lanes       +test=copies segments 1 to 5 at both lane       passes at 8 and at 4 on
        and stream-in slots write one register of a     at 4       (``MAX_COPY_WAIT``), and those copies take      counts (make bench-four-lanes): copies to       dade906 (copies); model
        cluster (W+1 to W+3 on its bank) and that                  waits 2 to 4. At eight lanes the own writes     other banks, to the same bank, and with the     self-test passes
        sends three copies into that bank needs a wait             end at W+2 and the copies take waits 1 to 3.    own slots writing one register, and r20 of
        of 4 and is held for ever.                                 Copies follow the own writes of the same        cluster 0 with copies into r28, r32 and r36.
                                                                   register only.                                  Model self-test: every combination of own
                                                                                                                   writes and copies into one cluster issues.
MR-6    At eight lanes no bundle needs a write delay    minor      The holding registers follow the lane count:    Synthesis: the cluster's flops fall from 6,133  passes at 8 on 8391fe5 (all
        of 3, and the ALU write waits only for the MAC             the ALU slot keeps one (two at 4) and the       to 5,660 and the top's from 11,826 to 11,306.   eleven runs); the assertion
        write, so the third holding register of both               stream-in slot two (three at 4), and the        +test=banks and all other runs. A top that      fails on a longer delay
        delayed slots and the second of the ALU slot,              reservation table keeps each slot's positions   sends a longer delay fails the assertion.
        with their bypass entries, were never loaded.              only up to its latest landing. The cluster
                                                                   asserts each slot's largest delay at its
                                                                   ports.
MR-7    The issue path's budget added up to 950 ps:     minor      The top keeps 750 ps of the 900 ps.             make flat-timing across the hierarchy, every    passes: func +12.67 ps at SS,
        the text kept 800 ps at the top beside the                                                                 mode and corner, on R26 and V37.                +8.24 ps at FF
        cluster's 150 ps share, against the 900 ps of
        the budget table.
MR-8    The level table's first-synthesis count         minor      The text says that the first synthesis ran at   runs/mac-lanes.rst: first synthesis at both     text corrected
        (39,672 at eight lanes) and the text, which                both values and that four lanes were chosen     values (commit 7e3f9df).
        said that the first synthesis set four lanes,              after it.
        disagreed.
MR-9    At eight lanes the frozen outline (a 13,355     serious    The outline is derived again from the measured  make layout-check on R26 and V36: utilization,  passes: 53.9%, 1.200, channels
        um2 cluster core, from R18 at four lanes)                  areas of R26 and V36: a cluster core of 211.8   outline ratio and channels.                     5.96 um
        would hold the cluster at about 60%                        x 64.3 um and a die of 275.0 x 329.9 um.
        utilization, against 54%.
======  ==============================================  =========  ==============================================  ==============================================  ==============================
