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
