=========================
Cluster scan chain length
=========================

1. Cause
========

The first synthesis of the cluster has 5,813 flops. The cluster has eight
scan ports, so the stitched chains hold 726 and 727 flops, over the limit
of 600. The floorplan check fails on it:

::

    FAIL chain length           longest 727, limit 600
    PASS chain balance          726 to 727

2. Fix
======

None yet. Ten chains of at most 582 flops would meet the limit, which takes
ten scan ports on the cluster and 56 on the top (40 for the clusters and 16
of its own), or a cluster of at most 4,800 flops. The stitching script
takes its chain count from the scan ports, so no layout setting changes
with it. Until then the chains are stitched over the limit, so that
placement goes on, and the check fails.

3. Ten and eleven chains
========================

With ten scan ports (R12 to R16) the cluster had 6,152 or 6,153 flops,
about 650 more than the plan's 5,500, so its chains held 615 and 616
flops and the check still failed:

::

    FAIL chain length           longest 616, limit 600
    PASS chain balance          615 to 616

The package then set eleven cluster chains (CLUSTER_CHAINS = 11). R17
stitches 6,284 flops into eleven chains of 571 and 572, and the check
passes. No layout setting changed with it.
