==============================
Clock trees of SLVT buffers
==============================

1. Inputs
=========

The insertion delay of clk read 402.7 ps in V50 against the 300 ps that the
project's check holds it to (runs/vexec-clock-depth.rst). Both trees were
built of LVT buffers up to BUFx12. The latest register of R30, traced on its
extracted wires at SS, sat behind six stages:

=========================================  ====================  ======  ==========
Stage output                               Cell                  Fanout  Arrival ps
=========================================  ====================  ======  ==========
tree root                                  BUFx12 (LVT)          5       44.9
second level                               BUFx12 (LVT)          7       91.3
leaf ahead of the gate                     BUFx4 (LVT)           1       134.1
``g_slot[0].u_operand.u_landing_gate``     ICGx2 (SLVT)          1       150.4
below the gate                             BUFx12 (LVT)          7       191.6
leaf                                       BUFx8 (LVT)           24      257.8
=========================================  ====================  ======  ==========

Each level of the tree costs 40 to 66 ps, and the clock gates put two more
levels behind them, because their registers spread over up to 164 x 64 um
(35 gates, 128 to 640 registers each). At the top the ten gates of the output
staging and the stream buffer each clock 512 registers along a strip of
about 22 x 257 um, and three levels of the tree stand behind each of them.

2. Probes at the tree stage
===========================

The flow's tree stage (flow/common/cts.tcl) was run with changes that stop
after the tree, on R30's placement and on V50's, with R30's views, and not
kept. Latency is the tree builder's own summary line, late arrivals at
SS on placement estimates, to every sink of clk.

=====  =======  =========================================================  ===================
Probe  Level    Change                                                     Latency ps
=====  =======  =========================================================  ===================
A      cluster  none (the flow of V50)                                     227.8 to 246.2
B      cluster  gates copied by the tree builder                           224.7 to 241.2
C      cluster  SLVT buffers, BUFx4 to BUFx12                              187.3 to 204.8
D      cluster  C and B                                                    185.5 to 201.5
E      cluster  C with a leaf slew aim of 60 ps                            176.5 to 194.8
F      cluster  SLVT buffers, BUFx4 to BUFx24, root BUFx24                 175.2 to 191.5
H      cluster  F and E                                                    169.4 to 190.3
TA     top      none (the flow of V50)                                     357.2 to 377.7
TF     top      F                                                          292.9 to 309.9
TG     top      F and B                                                    268.7 to 293.8
TH     top      F, B and E                                                 286.4 to 307.7
=====  =======  =========================================================  ===================

E and H let the leaves drive more registers at a slower edge (60 ps at the
registers against 45), and gain less at the latest register than F. F was
taken into the flow: SLVT buffers from BUFx4 to BUFx24 and a BUFx24 root
(flow/common/settings.tcl), and the top's cluster clock feed, its root and
its four drivers, in SLVT too (flow/vexec/settings.tcl). The delay buffers
ahead of the feed stay LVT BUFx4, whose step of 25 ps the balance pass
counts with.

3. Trial layouts
================

Make laid both levels out at six threads, from the floorplan, since the
settings file is an input of every stage: with F (cluster R31, top V51),
then the top again with the tree builder's gate copies as well (V52), and
then both levels with F and the scan chains ordered clock gate by clock gate
(R32, V53; section 4). Slack is the flow's at the end of the last stage; the
insertion delay, skew and SLVT share are those of the project's checks
(make clock-tree, make slvt-share), cells those of make cell-total, and hold
cells are the cells that hold repair named, counted in the last netlist.

===========================  ===============  ===============  ===============  ===============
Figure                       R30, V50         R31, V51         R31, V52         R32, V53
===========================  ===============  ===============  ===============  ===============
Cluster setup, hold          +4.9, +6.0 ps    +5.2, +8.3 ps    +5.2, +8.3 ps    +5.2, +7.0 ps
Cluster insertion, skew      262.2, 29.4 ps   200.1, 25.9 ps   200.1, 25.9 ps   194.1, 25.7 ps
Cluster placed cells         44,836           44,185           44,185           43,463
Cluster hold cells           2,334            1,842            1,842            940
Top setup, hold              +109.2, +7.2 ps  +118.7, +7.6 ps  +34.3, +8.6 ps   +81.7, +7.9 ps
Top mean register arrival    380.3 ps         339.0 ps         --               329.2 ps
clk insertion, skew          402.7, 46.7 ps   351.3, 49.5 ps   329.1, 38.0 ps   340.5, 43.7 ps
tck insertion                253.9 ps         185.3 ps         192.0 ps         180.6 ps
Top placed cells             61,252           64,799           75,226           60,516
Top hold cells               6,043            8,115            --               3,690
Placed cells in all          240,596          241,539          251,966          234,368
SLVT share, cluster and top  7.13%, 6.59%     5.09%, 5.38%     --               5.15%, 5.90%
===========================  ===============  ===============  ===============  ===============

The top's mean register arrival, as the ECO's balance pass reads it, falls
by about 41 ps in V51, and the cluster pins, which that pass delays until
the clusters' registers meet the mean, stand at 137.5 to 151.2 ps. The
clusters' registers then end at 351.3 ps, the pin plus at most 200.1 ps
inside the cluster. The SLVT share falls at both levels, because repair
needs fewer fast cells where the clock comes earlier.

V52 shortened the top's tree by about 22 ps more, but took 57 clock gates
where V51 has 10, 724 um2 more cell area, 10,427 more placed cells and 84 ps
of setup slack, so the gate copies were not kept.

A probe (not kept) also split each top gate of more than 128 registers into
copies by place before the tree was built. Alone it left the latency at
306.4 to 323.8 ps, because the tree then reached the 40 copies through more
levels; with the tree builder's copies as well it read 256.3 to 276.6 ps,
with 372 gates.

4. Scan chains by clock gate
============================

V51 has 2,072 more hold cells than V50. Traced to the inputs that they
delay, 3,344 scan inputs of the output staging are driven through hold
cells in V51, against 2,441 in V50. The chains ran down vertical strips in
order of place, so that consecutive registers of the output staging belonged
to different entries, each behind a clock gate of its own, and the shift
path from one entry's register to the next entry's needed delay where
those branches of the tree part. The chain stitching
(flow/common/scan_stitch.tcl) now takes the registers of one clock gate, and
those on the clock itself, together within each clock domain, each group in
strips of its own, the groups from west to east. The chains keep their
count, lengths and lockup latches (11 chains of 514 to 515 in the cluster,
21 of 534 to 535 and 46 lockup latches at the top).

In R32 and V53 the hold cells fell to 940 in the cluster and 3,690 at the
top, and the placed-cell total by 7,171 against R31 and V51. The top's setup
slack fell from +118.7 to +81.7 ps, and the insertion delay to 340.5 ps: the
top's own registers stand at 296.8 to 332.5 ps, the cluster pins at 131.2 to
146.4 ps and the cluster's registers at 168.4 to 194.1 ps behind them.

The latest register of V53, traced on its extracted wires at SS, sits behind
the clock gate of output staging entry 6, which clocks 512 registers along
the east strip through three levels of the tree (from 218.5 ps at the gate
to 332.5 ps at the register); the gate itself stands behind five levels
from the port. The insertion delay is the top's mean register arrival plus
about 12 ps at both levels, so a tree 41 ps shorter at the top would meet
300 ps. No such tree was found: the gate copies cost cells and slack (V52),
and a slower leaf edge did not shorten the latest branch (probes E, H, TH).

A last trial (V54, not kept) routed the top's clock nets on M6 and M7 only,
whose resistance the kit's values put at 11.9 and 12.5 ohm/um against 19.3
on M5, and estimated them on M6. The tree stage read 284.2 to 300.7 ps
against 304.1 to 321.0 ps in V51, but on the routed wires the top's mean
register arrival rose to 350.8 ps and the insertion delay to 363.4 ps, with
1,440 fewer placed cells at the top than V53 and setup +88.1 ps.

5. Rebuild at eight threads
===========================

The whole make signoff of commit 9f7c57f rebuilt both levels at eight
threads as R33 and V55 (signoff-eighth.rst). R33 is R32's layout at eight
threads and passed sign-off (S-C17). Against R30, the chains ordered by
clock gate took the cluster's wire length from 447,510 to 508,105 um, as
the sign-off command measured it, because each gate's registers spread
over much of the cluster and its chain crosses that spread, and the
global route's overflow from 86 to 1,264 gcell edges; detailed routing
ended without violations. V55 missed setup on the path from cluster 3's
BIST done pin to the BIST controller, which the placer had put elsewhere
than in V53, and the controller was then held in a region of the west
strip (commit 8a732c4, V56).

6. Chain strips as wide as the domain's
=======================================

In R33 a clock gate's group of fewer registers than a domain strip holds
had one strip, so that a gate whose registers spread over much of the
cluster had its chain cross that spread at every step. Commit ba64c3e
gives each group as many strips as its spread holds strips of the domain's
width. Make laid the cluster out at eight threads as R34, and the top on
R34's views with V56's netlist as trial V58; the whole make signoff of the
commit then built R34 again byte for byte and the top, synthesized against
R34's slow view, as V59 (signoff-eighth.rst, section 6).

===========================  ==================  ==================  ==================
Figure                       R33, V56            R34, V58            R34, V59
===========================  ==================  ==================  ==================
Cluster routed wire          507,911 um          445,918 um          445,918 um
Cluster global overflow      1,264 edges         160 edges           160 edges
Cluster setup, hold (flow)   +5.2, +7.0 ps       +9.5, +8.3 ps       +9.5, +8.3 ps
Cluster hold cells           940                 1,189               1,189
Top setup, hold (flow)       +71.2, +8.2 ps      +105.8, +8.9 ps     +116.9, +8.6 ps
Top routed wire              647,021 um          638,893 um          641,516 um
Top placed cells             60,989              59,743              59,591
clk insertion, skew          343.9, 44.0 ps      342.6, 36.1 ps      351.1, 46.0 ps
Placed cells in all          234,841             234,783             234,631
===========================  ==================  ==================  ==================

Routed wire is the router's total at the end of the route stage.

7. Known weaknesses
===================

The following were found in these runs and are not mended:

- The insertion delay of clk still misses its 300 ps by 51.1 ps (V59). The
  top's own tree sets it, and no change tried here shortened that tree
  without costing cells or slack (signoff/pending).
- The same flow closed the top at +81.7 ps at six threads (V53) and at
  -42.4 ps at eight (V55), on a placement that put the BIST controller
  elsewhere. The region mends that path, but the top's cross-die paths
  still depend on where the placer puts their registers, and only the
  eight-thread result, which make signoff builds, has been judged.
- Ordering the chains by clock gate lengthened the cluster's wires by
  13.5% in R33; strips as wide as the domain's took them back to R30's
  length in R34 (section 6), with 1,189 hold cells in the cluster against
  940 in R33.
- With the region in the east strip (V57) two pins broke the slew limit,
  among them ``u_cluster3/sin_data[111]``; why the region there moved that
  net was not looked into.
- tck's insertion delay rose from 185.3 ps (V51) to 222.6 ps (V56), within
  its limit, and read 197.7 ps in V59. The TAP's data register bits that
  capture the status registers may have followed them into the west strip;
  the cause was not traced.
- V59's insertion delay is 7.2 ps above V56's on the same tree settings:
  it follows the top's placement, which every change before the tree
  moves.
