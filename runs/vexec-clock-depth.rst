==============================
Top: depth of the clk tree
==============================

1. Inputs
=========

The clock insertion delay of clk misses the 300 ps that the project's check
holds it to (637.7 ps at the top's registers in V45). Three probes looked
for the cause, P1 and P2 on V45's placement, which make rebuilt byte for byte
on this machine from commit 05ce28a, with R27's views, and P3 on V47's
placement with R30's views. A fourth, P4 (section 3), was routed and became
the top's flow. Each probe ran the flow's tree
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

3. Feed over the clusters (P4, V48)
===================================

The tree of V47 already reached cluster 0's pin through a buffer in the
north strip straight above it, and cluster 1's through a wire of 76 um run
down over cluster 0. Probe P4 feeds every pin that way. The four cluster
clock pins leave the net while the tree is built (P1). A BUFx12 under the
port then drives one BUFx16f for each cluster, placed in the north strip
above the pins, whose wire runs straight down over the clusters above on
M7, the one layer that they leave free. A cluster whose registers stand
later than the top's delays the top's tree at its root, and one that stands
earlier gains delay buffers ahead of its driver, both in the north strip.
P4 ran on V47's placement with R30's views and went on through routing and
both ECO passes. Its scripts became commit cb43ed5 of the flow, and make
rebuilt R30 byte for byte with them and laid out the top again as V48,
whose stages equal P4's.

At the tree stage the tree builder's own tree reached the top's registers
at 357.2 to 377.7 ps (460 buffers, 24,874 um of wire). The placement
estimate takes every clock wire at M5's resistance, and read the feed to
cluster 3 at 224.4 ps, so the tree stage put three delay buffers at the
top's root. On the routed wires cluster 3's feed arrived at 137.8 ps, and
the ECO's balance pass took the three root buffers out again and the
clusters' delay buffers with them (5_eco.log):

.. code-block:: text

   root delay: 3 buffers, registers 457.7 ps, blocks could come 97.6 ps earlier
   root delay: 1 buffers, registers 411.4 ps, blocks could come 51.3 ps earlier
   block clock: u_cluster0/clk trimmed, pin 139.2 ps, registers 386.4 ps against 386.3 ps
   block clock: u_cluster3/clk trimmed, pin 128.3 ps, registers 375.5 ps against 386.3 ps

The table below sets V48 against V47 on the same netlist, placement and
views. Pin arrivals and the mean of the top's flops are late arrivals at
SS in each run's clock tree report (extracted wires), skew and insertion are
those of the own clock tree check (make clock-tree), and slack is the
flow's at the end of the ECO.

=======================  ==================  ==================
Figure                   V47                 V48
=======================  ==================  ==================
Cluster pins             375.3 to 382.4 ps   126.7 to 140.5 ps
Top flops, mean          623.8 ps            380.3 ps
clk insertion delay      644.6 ps            402.7 ps
clk skew                 52.0 ps             46.7 ps
Setup, hold (flow)       +75.7, +8.6 ps      +109.2, +8.7 ps
Top placed cells         64,752              63,229
Hold cells               9,699               8,020
SLVT share, top          3.81%               6.38%
=======================  ==================  ==================

4. Conclusion
=============

The feed over the clusters takes about 240 ps off the insertion delay. At
the tree stage its arrivals promised about 490 ps (cluster 3's pin at
230.1 ps and 262.2 ps inside the cluster), and the rest came from the ECO,
which takes back the root delay that the placement estimate of the feed's
wires asked for. The 300 ps check still fails. The top's own tree reaches
its registers at about 370 ps, already over 300 ps, and the clusters'
registers stand up to 262.2 ps behind pins that the feed reaches at
126.7 ps at the earliest. The insertion delay stays a listed miss
(signoff/pending). A shallower top tree would need its registers, which
line three strips around the cluster column, to be fed by a tree of the
project's own, and that was not tried. The scripts of P1 to P3 are not in
the repository; P4's are the flow of commit cb43ed5.
