==============================
Top: depth of the clk tree
==============================

1. Inputs
=========

The clock insertion delay of clk misses the 300 ps that the project's check
holds it to (637.7 ps at the top's registers in V45). Three probes looked
for the cause, P1 and P2 on V45's placement, which make rebuilt byte for byte
on this machine from commit 05ce28a, with R27's views, and P3 on V47's
placement with R30's views. Each probe ran the flow's tree
stage (flow/common/cts.tcl) with a change that was not kept, and stopped
before the repair. Arrivals are late arrivals at SS on placement estimates,
as the tree stage reads them.

=====  =====================================================================
Probe  Change to the tree stage
=====  =====================================================================
P1     the four cluster clock pins are taken off clk before the tree is built
P2     P1, then one buffer chain (five BUFx12) from the clk port to the four
       cluster clock pins, with a buffer placed at each pin in order of
       distance from the port
P3     P2 on V47's placement (R30's views), with the chain's buffers for
       clusters 1 to 3 placed in the west strip, 2 um from the clusters'
       edge, level with the channel that each pin faces, and one more
       buffer where the chain turns from cluster 0's pin to that strip
=====  =====================================================================

2. Results
==========

The tree builder's own summary lines (CTS-0901) and the flow's arrivals are
listed below.

============  ========  =======  ==================  =========  ============
Tree          Buffers   Levels   Latency ps          Wire um    Top mean ps
============  ========  =======  ==================  =========  ============
V45           630       14       318.9 to 636.8      26,844     640.9
P1            433       9        364.1 to 392.0      25,055     391.5
============  ========  =======  ==================  =========  ============

In V45 the builder balances each cluster clock pin against the longest clock
path of the cluster's timing view, so the top's own registers are delayed by
about 250 ps behind five more levels of buffers. Without the cluster pins
(P1) the same registers arrive at 382.3 to 466.1 ps, 391.5 ps on average.
The clusters' own registers sit 247 ps on average behind their clock pin
(R27's clock tree report), so their pins would have to arrive by about
145 ps to meet that mean.

In P2 the chain fed cluster 0, next to the port, at 85.0 ps, but the
placement legalizer moved the chain's other buffers away from their pins,
because each of those pins faces a channel of 5.96 um that holds no rows:
the buffer for cluster 1 stopped beside cluster 0, the one for cluster 2
went 97 um west, and the one for cluster 3 went to the south edge of the
die. Clusters 1 to 3 then received clk at 196.3, 439.0 and 585.9 ps.

In P3 every buffer of the chain stayed where it was placed. Cluster 0's pin
received clk at 68.6 ps, but clusters 1 to 3 received it at 221.1, 289.0 and
350.0 ps, because each of their pins lies about 97 um from the strip along
a channel without rows, and a BUFx12 there drives that wire and the next
stage of the chain together. The clusters' registers then arrive at up to
597.2 ps, and the top's tree, delayed at its root to meet them, would put
the insertion delay near 600 ps, against 644.6 ps in V47.

3. Conclusion
=============

The 300 ps check cannot be met by the clusters' clock feed alone, because
the top's own tree, built alone by the tree builder, already reaches its
registers at 391.5 ps on average (385.3 ps on V47's placement in P3). The
insertion delay stays a listed miss (signoff/pending). A chain from the port
along the west strip (P3) would gain about 45 ps, which does not pay for a
new top layout and sign-off. A feed that reaches the clusters' registers
near the top's 391.5 ps would need each cluster's clock pin on the edge that
faces a strip, a change to the cluster's layout, or faster wires through the
channels, and neither was tried. The probes' scripts are not in the
repository, and no probe was routed or timed after the repair.
