..
   ============================================================================
   mac-lanes.rst : first-synthesis cell counts and the MAC lane count
   ============================================================================

=====================================
First synthesis and ``MAC_LANES``
=====================================

The cluster was synthesized at both accepted values of ``MAC_LANES`` from the
same RTL (commit 7e3f9df), with the project's synthesis script at the slow
corner, LVT and RVT only, 4 threads. The top was synthesized once, with the
cluster as a black box and then with its slow view.

The counts are listed below.

===========  ===========  ======  ==============  ======================
Level        MAC_LANES    Cells   Flops           Synthesis worst slack
===========  ===========  ======  ==============  ======================
cluster      8            39,672  5,813           +4 ps
cluster      4            34,319  5,493           -25 ps
vexec own    8            43,872  10,431          -260 ps
===========  ===========  ======  ==============  ======================

The specification sizes the cluster by its MAC lanes, with 29,000 cells
planned. Four lanes give the count nearer the plan (5,319 cells over it,
against 10,672 at eight), so ``MAC_LANES`` is set to 4. A vector multiply then
occupies the MAC slot for two cycles, the product distance is 3, and the peak
is 16 lane MACs a cycle. The specification's throughput goal of 31 lane MACs
a cycle assumes eight lanes and cannot be met at four, so it stands as a
pending item with that reason.

Both counts are over the plan. The largest parts are the operand slots with
their bypass (about 3,900 cells each), the write stage with its holding
registers (about 7,300) and the MAC (about 12,400 at eight lanes). At the
top, the issue control (about 18,600 cells), the output staging (8,800 for
eight 512-bit entries) and the operation input (3,700) exceed the plan's
17,000 on their own. No logic was added or removed to move a count.
