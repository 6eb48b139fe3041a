==============================
Top: depth of the clk tree
==============================

1. Inputs
=========

The clock insertion delay of clk misses the 300 ps that the project's check
holds it to (637.7 ps at the top's registers in V45). Two probes looked for
the cause on V45's placement, which make rebuilt byte for byte on this
machine from commit 05ce28a, with R27's views. Each probe ran the flow's tree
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
die. Clusters 1 to 3 then received clk at 196.3, 439.0 and 585.9 ps. A chain
that runs down a side strip and crosses each channel with one wire of about
100 um would reach cluster 3 in five or six stages. At the 35 to 50 ps a
stage of these trees that is roughly 160 to 250 ps, which would put the
block's registers at about 410 to 500 ps. This is an estimate, not a run.

3. Conclusion
=============

The 300 ps check cannot be met by the clusters' clock feed alone, because
the top's own tree, built alone by the tree builder, already reaches its
registers at 391.5 ps on average. The insertion delay stays a listed miss
(signoff/pending). A feed that clocks the clusters' pins ahead of the top's
tree could bring it from 637.7 ps to between about 410 and 500 ps, at the
cost of a new top layout and sign-off, and was not carried further. The
probes' scripts are not in the repository, and neither probe was routed or
timed after the repair.
