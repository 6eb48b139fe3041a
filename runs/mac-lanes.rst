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
for it also passes all eleven runs, at 16.00 lane MACs a cycle.

Holding registers
=================

At eight lanes a bundle's own writes end at W+2, so the issue stage never
sends a write delay of 3, and the ALU write waits only for the MAC write,
so its delay is at most 1. Counted over all eleven bench runs, the third
holding register of both delayed slots and the second of the ALU slot were
never loaded. The number of holding registers now follows the lane count
(commits a3f3d3b and 8391fe5), and so do the write positions that the
issue stage and its reservation table keep. The counts are listed below,
all at eight lanes, the top's with the cluster as a black box.

===========  ================================  ======  ======  ==========
Level        RTL                               Cells   Flops   Area (um2)
===========  ================================  ======  ======  ==========
cluster      feb881f, three registers          40,821  6,133   5,778.8
cluster      a3f3d3b, two registers            39,404  5,817   5,494.3
cluster      8391fe5, ALU one, stream-in two   37,445  5,660   5,258.1
top          a3f3d3b                           41,636  11,426  6,510.5
top          8391fe5                           41,525  11,306  6,454.1
===========  ================================  ======  ======  ==========

The bench logs at eight lanes are the same before and after each change.
At four lanes all runs pass but segment 3 of the copies run, which fails
in the same way before and after (a known fault at four lanes, review row
MR-5). The cluster's synthesized netlist is proved equal to its RTL, and a
top that sends a longer delay than a slot keeps fails the cluster's new
assertion in the bench.

Layouts
=======

The layouts at eight lanes are R24 to R27 and V33 to V40 in the run table.
The cluster core follows the synthesized area, from 209.7 x 63.7 um (R22,
four lanes) to 219.9 x 67.0 um (R24) and 211.8 x 64.3 um (R26), and the
die from 273.2 x 327.8 um to 281.8 x 338.6 um and 275.0 x 329.9 um. The
final cluster is R27 (R26's routing through the ECO of commit 300d15d) and
the final top V40, synthesized against R27's slow view and laid out on
R27's views by the flow of commit 6ed3094. V45 has since replaced V40 with
the same netlist and placement and fewer hold cells (vexec-hold-repair.rst).

===========  =========  =========  ==========  ======  =====================
Run          Setup ps   Hold ps    Slew pins   DRC     Placed cells
===========  =========  =========  ==========  ======  =====================
R22 (4)      +4.4       +3.4       --          0       44,418
R27          +4.9       +5.7       0           0       45,489
V32 (4)      +27.9      +6.0       --          0       79,991
V40          +68.4      +8.0       0           0       72,702
===========  =========  =========  ==========  ======  =====================

Slack is the flow's, at the end of the ECO, from its own extraction.

Known weaknesses
================

The following were found while the change was made. The first and the last
have since been mended, and the others are not:

- ``MAC_LANES`` values 5 to 7 are accepted by no part of the design, but no
  check at elaboration rejected them: the RTL would build a MAC with one pass
  and mismatched lane slices. The reference model refuses them. Mended later:
  the MAC refuses any count but 4 and 8 at elaboration, which ``make
  lanes-refused`` shows with a package copy at 6 (in CI), and the cluster's
  synthesized netlist is unchanged by it.
- 24 flops of the top's write position vectors (``n_write_at`` and
  ``q_write_at``: the MAC slot at offsets 10 and 11 and the ALU slot at 11, in
  each cluster) can never be set at eight lanes. They stay because the vector
  has one width for all slots. A trial with one register for each reachable
  position (layout V49, runs/README.rst) removed them, but its new
  synthesis laid out with 10,533 more cells at the top and 103 ps less
  setup margin than V48, so it was not kept.
- The chain counts (11 in a cluster, 21 at the top) were derived from the flop
  counts at four lanes and three holding registers. The flops of R27 and V40
  would fit 10 and 19 chains of at most 600, and the scan ports were kept.
- At four lanes a bundle whose three slots write one register and that sends
  three copies into its bank is never issued (review row MR-5). Mended later:
  a copy waits up to 4 cycles at four lanes, every run of ``make
  bench-four-lanes`` passes (in CI), and the top's RTL at eight lanes keeps
  every width.
