..
   ============================================================================
   signoff-first.rst : first whole sign-off runs of both levels
   ============================================================================

==============================
First sign-off runs
==============================

1. Runs
=======

The sign-off command ran once on each level, in all four modes (func, shift,
capture, bist) at SS, TT and FF, on the databases that make rebuilt from the
committed files. The runs are listed below.

=========  =======  ===========================  ==========================  ==========================
Run        Level    Database                     Command                     Verdict
=========  =======  ===========================  ==========================  ==========================
S-C1       cluster  R18 (commit 0f2089b)         signoff run, -j 4           FAIL (see 2)
S-V1       vexec    V16 on R18 (commit bac24e6)  signoff run, -j 4           run in progress at landing
S-C2       cluster  R20 (commit 5960363 flow)    signoff run, -j 4, --record IR open, rest pass (see 2)
=========  =======  ===========================  ==========================  ==========================

Most checks that S-C1 and S-V1 marked FAIL did so only because a pending row
written before any layout existed had nothing left under it ("nothing fails
under the pending row ... remove the row"). Those rows are removed. The
figures of S-C1 are listed below.

===============================  ================  =========================================
Figure                           Value             Note
===============================  ================  =========================================
setup slack, SS                  -62 ps            scan ports only (section 2)
hold slack, FF                   +4.8 ps
clock latency                    232 ps
clock skew                       27 ps
port register skew               12.6 ps           limit 30 ps on ASAP7
clock slew                       32.8 ps           limit 60 ps on ASAP7
power (workload)                 89.5 mW           72.4 mW of it is the macros' Liberty power
static IR drop                   0.77%             limit 0.5% (the cluster's share)
placed cells                     44,260
utilization                      56.4%             54.0% at placement
router violations                0
===============================  ================  =========================================

2. What S-C1 found in the cluster
=================================

Equivalence, the comparison with the RTL, gate simulation from random and
all-ones starts on the synthesized and final netlists, coverage (100%),
mutants, crossings, DRC, LVS, grid, placement, routing, power, parasitics,
corners and clocks passed. Four items remained:

- slack: in func, capture and bist, scan_in to the scan flops' SI pins missed
  by 47 ps and scan_out by 62 ps. The kit's scan flops check SI whatever SE
  is, and the scan ports carried the north interface's 920 ps outside share.
  Since commit 6101cce they keep 100 ps outside in those modes.
- electrical: copy_rx_dst[4] and copy_rx_mask[4] drove logic with no port
  buffer, because the placement stage's repair had replaced their buffers.
  The flow holds the port nets since commit 5960363 (runs R19 and R20).
- structure: op_mac_wdelay and test_mode are unread inside the cluster; they
  are listed under allow with their reason.
- ir: 0.77% on VDD and VSS against the 0.5% share. The grid is fed only over
  its 12 M6 pin shapes, and the worst drop sits at the west register banks
  (5.4 mV at bank 0). This stays open.

S-C2 ran on R20, the flow with the port nets held and the scan ports' 100 ps
budget, synthesized and placed from the committed files. Its slack,
electrical, structure, equivalence, RTL comparison, gate simulation, DRC,
LVS, power and corners checks pass; the IR drop stays as in S-C1.

3. What S-V1 found at the top
=============================

Lock, design, bench, coverage, gate simulation, LVS, grid, placement,
antenna, routing, macros, power, parasitics, electrical and corners passed at
the time of landing. The static IR drop reads 10.0% on VDD and 9.9% on VSS
against the top's 1.9% share, 70 mV at the middle of u_cluster3: each cluster
takes its current only over its 12 M6 pin shapes, so the top's M7 straps meet
the cluster grid at a few points, and each cluster draws about 89 mW (72 mW
of it the macros' Liberty power, an estimate). Every
functional timing path met; the misses were scan paths:

::

    setup/func/SS         -0.24063 ns  scan_lockup_cluster0_3_in/Q to u_cluster0/scan_in[3]
    output_setup/shift/SS -0.19134 ns  scan_lockup_cluster2_3_out/Q to scan_out[25]
    hold/shift/SS         -0.38008 ns  u_ring_node.ring_out_addr[3] to u_ring_regs.access_rdata[28]

In func, capture and bist the entry lockup latches reach the clusters'
scan_in pins through the scan-in hold buffers inside the cluster, timed on SI
whatever SE is. In shift the exit latches open at half the 10 ns period and
leave nothing of the 5 ns port budget, and the ring request fields into the
core's read-data register miss hold because shift times clk and ring_clk as
one clock. The size check counted 51,214 logic cells against at most 51,000.
The equivalence and RTL checks found the clusters' 44 scan_in pins rewired by
the scan stitch, which are now listed as inserted. The crossings check found
the BIST, ring and TAP synchronizers and qualified data unlisted (now listed)
and a reset scheme around the ring node's core-alive capture that is not
settled. Each open item stands in signoff/pending.

4. Not run or not finished
==========================

Later in S-V1 the clocks, constrained and exceptions checks passed, and the
sdc check failed only on the scan_out budget of 0 ps outside shift, which
commit 6101cce raised to 100 ps. S-V1 was still running its DRC and mutants
when this record was written; those, levels, goals, faults and record are not
reported here. The flat timing across the hierarchy (make
flat-timing, each cluster instance with its own SPEF) ran in func at SS and
FF only: setup -241 ps, all on the scan entry paths above, and hold -5.5 ps on
sin_data into the stream buffer's port registers, where the flat run takes
the mean clock arrival over the clusters' registers too.
