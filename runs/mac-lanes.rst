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
against 10,672 at eight), so ``MAC_LANES`` was set to 4. A vector multiply then
occupies the MAC slot for two cycles, the product distance is 3, and the peak
is 16 lane MACs a cycle. The specification's throughput goal of 31 lane MACs
a cycle assumes eight lanes and cannot be met at four, so it stood as a
pending item with that reason.

Both counts are over the plan. The largest parts are the operand slots with
their bypass (about 3,900 cells each), the write stage with its holding
registers (about 7,300) and the MAC (about 12,400 at eight lanes). At the
top, the issue control (about 18,600 cells), the output staging (8,800 for
eight 512-bit entries) and the operation input (3,700) exceed the plan's
17,000 on their own. No logic was added or removed to move a count.

Change to eight lanes
=====================

The top's whole sign-off run S-V10, on layout V32, left one item open. Its
goals report read ``bench_macs_per_cycle`` 16.0 against the goal of 31,
because at four lanes a vector multiply occupies the MAC slot for two cycles
and the workload issues a MAC only in every second bundle. The architecture
plan planned eight lanes, and the goal assumes them, so ``MAC_LANES`` was set
to 8 and the test cases were generated again. At eight lanes a vector MAC
takes one pass, products and read-outs are written at W, the product
distance is 2 and the accumulate distance 1, and the workload issues a MAC
in every bundle.

The cluster was synthesized again from the RTL with ``MAC_LANES`` = 8. The
counts before and after are listed below.

===========  ===========  ======  ======  ==========
Level        MAC_LANES    Cells   Flops   Area (um2)
===========  ===========  ======  ======  ==========
cluster      4            36,107  5,897   5,114.2
cluster      8            40,821  6,133   5,778.8
===========  ===========  ======  ======  ==========

The cluster grows by 4,714 cells and 664.6 um2 (13% each) and stands 11,821
cells over the planned 29,000. It is 1,149 cells larger than the first
synthesis at eight lanes (39,672, commit 7e3f9df), from the RTL changes made
since. The synthesis worst slack is -74.7 ps by ideal clocks before repair,
on the X2 path from the accumulator selects through the final add and
parity to the product register, against +4 ps at first synthesis.

The testbench passes all eleven runs at eight lanes, and the workload run
gives the figures below.

::

    FIGURE macs_per_cycle 32.00
    FIGURE alu_ops_per_cycle 4.00
    FIGURE copies_per_cycle 4.00
    FIGURE stream_in_beats_per_cycle 1.00
    FIGURE stream_out_beats_per_cycle 1.00

The same RTL with ``MAC_LANES`` set back to 4 and the cases generated again
for it also passes all eleven runs, at 16.00 lane MACs a cycle. No layout or
sign-off run at eight lanes is recorded here, so the throughput goal has not
yet been read by the sign-off command at 8, and the negative synthesis slack
has not been carried through placement.
