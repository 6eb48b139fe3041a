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
DR-1 to DR-13 are the findings of that review, and rows SR-1 to SR-4 are cases
settled while the specification was written. A testbench run is named by its
plusargs (+test=NAME). The status is "not run yet" until the test or run is in
place and passes, and the model self-test already checks the architectural
result where a row says so.

The findings and their coverage are listed below.

======  ==============================================  =========  ==============================================  ==============================================  ===========
ID      Failing case                                    Severity   Fix                                             Test or run                                     Status
======  ==============================================  =========  ==============================================  ==============================================  ===========
DR-1    A consumer whose R stage falls in the cycle     serious    The bypass also holds the inputs of every       +test=hazards: distance sweep 1 to 8 on one     not run yet
        after the producer's W reads the row at the                write port for one more cycle.                  register for ALU, product, read-out, stream-in
        edge that writes it and gets the old word, and                                                             and copy receive, with and without a
        no bypass source holds the new value. Holds                                                                bank-conflict bubble.
        for every write source, and for a copy
        consumer pushed from distance 4 to 5 by one
        bubble.
DR-2    A registered ``sout_ready`` lets a beat leave   serious    ``sout_ready`` enables the ``sout_`` registers  +test=workload: 1.00 stream-out beats a cycle.  not run yet
        only every second cycle, and 6 staging entries             and the staging pop in its own cycle. The       +test=stream: random ``sout_ready``, and
        against a 7 to 9 cycle credit loop cap the                 staging is as deep as the credit loop counted   ``sout_ready`` low for 20 cycles, every beat
        output, and every other rate with it, at 0.67              in the RTL.                                     and its order checked.
        to 0.86.
DR-3    A one-beat prefetch refills each cycle only if  serious    Two-beat prefetch, read ahead from registered   +test=workload: 1.00 stream-in beats a cycle.   not run yet
        a pop reaches the buffer read address in its               state.                                          +test=stream: back-to-back stream-in bundles
        own cycle, which the issue path cannot do, so                                                              with ``sin_valid`` gaps.
        the input gives two beats in three cycles.
DR-4    Two copies of one bundle to one cluster: the    serious    The bundle issues, and the later copies wait    +test=copies: two, three and four copies to     not run yet
        switch drops one while the scoreboard marks                up to 3 cycles in their send registers for      one cluster in one bundle, against the model,
        both written, or Q holds the bundle for ever.              receive cycles that Q reserves. The scoreboard  with a bound on hold cycles.
                                                                   adds one cycle per cycle of wait.
DR-5    A lane-masked copy writes all eight lanes at    serious    Each copy carries its lane mask, applied at     +test=copies: masked copies read at distance    not run yet
        the destination, because the copy carries no               the receive write and in the bypass.            4, 5 and after landing. Model self-test for
        mask.                                                                                                      the result.
DR-6    At ``MAC_LANES`` = 4 the upper half of a        serious    Product distance 3 at 4 lanes, written once.    +test=hazards and +test=workload at the         not run yet
        product leaves X2 a cycle later, so a consumer             The workload at 4 lanes issues a MAC every      synthesized ``MAC_LANES``. Model self-test at
        at distance 2 reads stale lanes, and a                     second bundle and expects 16, 4, 4, 1 and 1 a   both values.
        workload with a MAC in every bundle holds                  cycle.
        every second bundle and understates peak
        power.
DR-7    An inserted copy that reaches the consumer      serious    The held bundle issues 4 cycles after the copy  +test=copies: remote operand with no other      not run yet
        only through its landing register makes the                bundle and takes the operand from ``copy_rx_``  traffic, cluster 0 to cluster 3 included, 4
        consumer issue 5 to 7 cycles after the copy                through its bypass.                             cycles from copy bundle to consumer issue.
        bundle, beyond the 4-cycle bound.
DR-8    Parity checked on bank reads that the bypass    serious    Even parity, checked only on lanes that an      +test=parity: after reset and after BIST, a     not run yet
        replaces, on lanes outside a masked write, on              operation takes from a bank (its lane mask,     distance-1 pair on a never-written register
        never-written rows and in BIST sets the sticky             all lanes for stream-out), never in BIST.       and masked writes leave the sticky bits 0, and
        bits in correct programs.                                                                                  injection sets them.
DR-9    In shift, an alternating pattern through the    serious    In ``test_mode`` the reset wrapper drives the   Shift simulation through every chain of the     not run yet
        reset synchronizer flops pulses the                        asynchronous reset pins straight from the       final netlists, alternating pattern, reset
        asynchronous resets of the top flops and                   reset port.                                     ports inactive.
        clears chains in mid-shift.
DR-10   BIST started in mid-stream keeps ``sin_ready``  serious    BIST holds ``op_stall`` and ``sin_ready`` and   +test=bist: BIST in mid-workload.               not run yet
        high, drops about 61 accepted beats, leaves                waits for the drain. Its end or abort clears    +test=resets: ``trst_n`` in mid-March. Every
        the pointers on stale rows and corrupts                    the buffer, skid buffers, scoreboard and        ``sout_`` beat, ``sin_ready`` and the first
        bundles in I and R. A ``trst_n`` in mid-March              landing registers, and buffered beats are       stream-in bundle afterwards checked.
        leaves the same state.                                     stated as discarded.
DR-11   The budgets spend the whole 1,078 ps with no    serious    Budgets stated before derate, about 950 ps      Setup at SS in sign-off at each level, and      not run yet
        derate. The issue path becomes about 1,080 ps              across a partition edge, and a D stage between  flat timing from the issue register to the D
        with derate, and the ``sin_`` port path keeps              Q and I in every cluster.                       registers of ``u_cluster3``.
        4 ps.
DR-12   Bumps modelled as two offset 50 um grids give   serious    One 50 um array, VDD and VSS alternating. IR    Top-level IR check with power sources           not run yet
        twice the bumps of the real array, so IR                   budget at peak split 0.5% cluster, 1.9% top.    generated from the 50 um array, and a check of
        passes on the model and misses on silicon.                                                                 their pitch and count.
DR-13   About 7,000 top flops on 7 chains break the     serious    Chain counts derived from flop counts (16 at    Chain check after stitching (at most 600,       not run yet
        600-flop limit, and the east strip is too                  the top to start), east strip 20 um, top cells  within 5%, lockup latches) and the
        narrow for the staging.                                    recounted at first synthesis.                   first-synthesis cell count of each level.
SR-1    A copy waiting in its send register is          serious    Q keeps the send registers in its reservation   +test=copies: back-to-back copies from one      not run yet
        overwritten when the same cluster issues its               table and holds a bundle whose copy would load  cluster into a busy destination.
        next copy, while the scoreboard still expects              a send register that still holds a waiting
        the first.                                                 copy.
SR-2    Two slots of one bundle write the same bank     serious    The later slots wait 1 or 2 cycles in holding   +test=banks: every pair and triple of slots on  not run yet
        (MAC to r4, stream-in to r8), which needs two              registers. Q sends the delays with the bundle,  one bank and on one register. Model self-test
        writes on one port in W.                                   reserves the ports and holds when they cannot   for the lane order.
                                                                   be placed. Same-register lanes follow MAC,
                                                                   ALU, stream-in.
SR-3    Clusters with different read counts in one      serious    K is the largest read count over the four       +test=banks: bundles with K = 1 to 4 in         not run yet
        bundle produce their stream-out quarters in                clusters, sent with the bundle, and every       different clusters and the stream-out flag set
        different cycles, so one beat is split or                  cluster delays all results by K - 1.            in all of them.
        mixed with the next.
SR-4    A partly valid transfer (``op_valid`` = 0101):  moderate   A cycle with ``op_stall`` = 0 and any           +test=random: random ``op_valid`` patterns and  not run yet
        if each cluster takes its slot on its own, the             ``op_valid`` bit set is one transfer, and a 0   ``op_stall``, against the model.
        empty clusters take a later slot and the                   bit is an empty slot.
        clusters leave lockstep.
======  ==============================================  =========  ==============================================  ==============================================  ===========
