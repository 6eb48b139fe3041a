..
   ============================================================================
   cluster-core-size.rst : cluster core sized from the placed cell area
   ============================================================================

=====================================
Cluster core sized at placement
=====================================

1. Cause
========

The specification takes the partition utilization as the standard-cell
area at placement plus the macro area, over the core area, and the
floorplan check holds the placed DEF to 0.54 within 0.03. The floorplan
stage sized the core from the netlist instead, with every flop counted at
its scan twin. Placement then adds the taps and the repair buffers, so
R10 and R11 left the floorplan at 0.545 and came out of placement near the
edge of the tolerance:

===  ==========================  =========  =========  =======
Run  Netlist                     Floorplan  Placement  Routing
===  ==========================  =========  =========  =======
R10  third synthesis             0.545      0.570      0.593
R11  working tree, 8 scan ports  0.545      0.575      0.601
===  ==========================  =========  =========  =======

2. Fix
======

The floorplan now multiplies the netlist's cell area by placed_growth,
the ratio of placed to netlist cell area, before it divides by the
utilization. The ratio covers the taps, the repair and, from R12 on, a
buffer at every port. R11 measured 6,439.1 um2 placed against 5,966.3 um2 in the
scan netlist, a ratio of 1.079, so the setting is 1.08. The core is then
as tall as the top's 1.2 outline asks for, with the four clusters, the
channels and the 20 um north strip, and as wide as the area needs.

For the netlist of commit c2b1316 (41,613 cells, 6,152 flops, 5,795 um2
before scan) the floorplan gives a core of 220.43 x 66.96 um (248 rows),
and the top built around four of them is 266.8 x 320.8 um, 1.202 times as
tall as wide. The placed ratio came out at 1.079 again.

=====  ============================  ===============  ===========  =====================
Run    Netlist                       Core um          Placed um2   Utilization at place
=====  ============================  ===============  ===========  =====================
R11    working tree, 8 scan ports    209.03 x 63.72   6,439.1      0.575
R12    working tree, 10 scan ports   220.43 x 67.23   6,759.3      0.539
R13    commit c2b1316                220.43 x 66.96   6,737.9      0.540
R17    working tree, 11 scan ports   220.21 x 67.23   6,828.5      0.544
=====  ============================  ===============  ===========  =====================

3. Open
=======

The ratio holds for this flow and netlist. A netlist that misses timing
by more at placement takes more repair buffers, and the check then shows
it. The utilization after the ECO (0.565 in R17, fillers left out) is not
judged by the check.
