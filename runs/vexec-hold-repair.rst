=========================================
Top: hold repair on the extracted wires
=========================================

1. Inputs
=========

Runs V41 to V45 lay out V40's netlist (the top's synthesis of commit
6ed3094 against R27's slow view, 41,885 cells) on R27's views. V41 to V43
start from V40's clock tree stage, V44 from V40's placement, and V45 is
built by make from the floorplan with the flow of commit 1930640, whose
placement is byte for byte V40's.

=====  =====================================================================
Run    Flow
=====  =====================================================================
V41    no hold repair in the route stage, one ECO pass
V42    the route stage repairs hold on placement estimates, one ECO pass
V43    V41 and a second pass of the same ECO on V41's routed wires
V44    V43's flow with HB1xp67 to HB4xp67 freed for hold repair, from the
       tree stage on
V45    V44 with the ECO split into a balance pass (cluster clock pins, port
       buffers) and a repair pass on its extraction (commit 1930640)
=====  =====================================================================

2. Cause
========

V40 has 16,862 hold buffers among its 72,702 placed cells, 23% of the top.
The tree stage put in 7,649 of them and the route stage 7,387, where the
timer found 4,448 endpoints short of the 6 ps hold margin on global-route
parasitics, the worst -33.6 ps at FF on u_out_staging.g_entry[0].data[473]
(4_route.log). On V40's extraction the same path holds +97.6 ps with eight
BUFx2 on it, and would hold +5.6 ps without them. The three estimates of
that path were read from V40's databases at FF in the flow constraints:

==================================  ===========  ==============  ========
Parasitics                          Cluster pin  Staging clock   Slack ps
==================================  ===========  ==============  ========
Tree stage, placement estimate      230.8 ps     409.7 ps        +19.4
Route stage, global routes          237.8 ps     468.2 ps        -33.6
V40 final, extraction               209.9 ps     399.0 ps        +5.6
==================================  ===========  ==============  ========

The last row leaves out the path's eight hold buffers (92 ps). On global
routes every stage of that register's clock path read slower than
extracted (clkbuf_3_0_0_clk 49.0 ps against 36.7 ps), and the top's
registers sit about 400 ps deep in the tree at FF, behind the delay that
balances them with the clusters' registers. The launch from a cluster
passes about 200 ps of it. So the route stage saw capture clocks some 60 ps
late on every path from a cluster's outputs and from the stream input
ports, and padded paths that met.

V41 left hold to the ECO and ended at -2.9 ps at FF on
u_out_staging.g_entry[0].data[201], launched by u_cluster1. The ECO had
taken one delay buffer from u_cluster1's clock pin, and the net that then
drives the pin had no extracted wire to it, so the timer estimated it: the
pin's clock read 208.8 ps in the ECO and 196.2 ps once extracted. A second
pass of the ECO (V43) repaired that at the cost of a second round of
padding (1,754 cells).

The repair builds a long delay from BUFx2 cells (12.8 ps at FF at their
smallest load), which the kit's hold cells give in one: HB4xp67 takes
33.8 ps at the same load for 1.4 times BUFx2's area. The flow's dont-use
list, like the kit platform's, bars every xp cell, HB cells among them.

3. Change
=========

Commit 1930640 leaves hold out of the top's route stage
(route_hold_repair 0 in flow/vexec/settings.tcl), frees HB1xp67 to HB4xp67
for hold repair alone (hold_cells, the repair_hold procedure in
flow/common/procs.tcl), and runs the top's ECO in two passes: 5_eco balances
the cluster clock pins and buffers far ports, and 6_eco repairs timing on
5_eco's extraction. The cluster's settings keep the route stage's repair
and an empty hold_cells, and make rebuilt R27 with the new scripts byte for
byte (5_eco.def, cluster.gds and the three timing views).

4. Results
==========

Slack is taken from the flow's stage reports as in the run table of
runs/README.rst (setup at SS, hold the worse of FF and SS). Hold cells are
the instances that hold repair added (hold*), counted in the stage's DEF.

=====  ========  =======  ======  =======  ========  ===  ===========  ==========
Run    Stage     WNS ps   TNS ps  Hold ps  Overflow  DRC  Utilization  Hold cells
=====  ========  =======  ======  =======  ========  ===  ===========  ==========
V40    ECO       +68.4    0.0     +8.0     --        0    0.772        16,862
V41    global    +60.0    0.0     -33.6    8         --   0.764        --
V41    routing   +124.0   0.0     -0.4     --        0    0.764        --
V41    ECO       +121.9   0.0     -2.9     --        0    0.767        11,970
V42    routing   +125.9   0.0     +1.8     --        0    0.764        --
V42    ECO       +107.5   0.0     -2.4     --        0    0.767        11,882
V43    ECO 2     +121.9   0.0     +7.9     --        0    0.769        13,724
V44    ECO       +135.7   0.0     +4.2     --        0    0.762        7,441
V44    ECO 2     +135.7   0.0     +8.2     --        0    0.764        10,372
V45    tree      +5.8     0.0     +6.4     --        --   0.760        4,632
V45    global    +62.5    0.0     -34.2    14        --   0.761        --
V45    routing   +136.5   0.0     +1.9     --        0    0.761        4,764
V45    balance   +135.7   0.0     -6.5     --        0    0.761        4,764
V45    ECO       +135.7   0.0     +7.4     --        0    0.763        8,951
=====  ========  =======  ======  =======  ========  ===  ===========  ==========

V45's routed database, before any repair on extracted wires, holds +1.9 ps
at FF: the tree stage's repair on placement estimates had nearly done the
work that V40's route stage did again. The route stage's setup repair still
guards hold on its own and added 132 cells. The ECO found 569 endpoints
under the margin and put in 4,187 cells, most of them the padding that the
repair adds to endpoints that meet by little (5_eco.log of V40 and
6_eco.log of V45).
V45's hold cells are 5,452 HB1xp67, 1,321 HB2xp67, 1,374 HB3xp67, 605
HB4xp67 and 199 buffers. The top has 64,792 placed cells (make cell-total,
taps and fillers left out) against 72,702 in V40, and the placed-cell total
falls from 254,658 to 246,748, still 85.5% over the specification's 133,000.

The cluster keeps its flow: R27 is signed off (S-C7), its route stage added
690 of its 2,987 hold buffers, and a new cluster layout would need the
cluster's and the top's sign-off again. The same change at the cluster was
not tried.

5. Sign-off
===========

V45 was judged first by a partial run (S-V14: timing, layout, DRC and LVS)
and then whole by S-V15, which gave SIGNOFF PASS with setup +135.7 ps at SS
and hold +6.9 ps at FF, against +70.5 ps and +7.8 ps for V40 in S-V12
(runs/signoff-fifth.rst). V41 to V44 were trials and were not signed off.

6. Hold cells that the extracted wires do not need (V50)
========================================================

The hold cells of V48 were traced to the 6,435 pins on which their chains
end (signoff-seventh.rst, section 3), and the hold slack of each such pin
was read on V48's extraction in the flow constraints. None held less than
15 ps, and 5,860 held 20 ps or more, against the 6 ps margin:

=============  =====  =====  =====  =====  =====  =====  ========
Slack, ps      15     20     25     30     35     40     45 up
=============  =====  =====  =====  =====  =====  =====  ========
Pins           575    2,577  1,938  505    229    61     550
=============  =====  =====  =====  =====  =====  =====  ========

Most of those cells were put in by the tree stage's repair on placement
estimates (4,178 of V48's 8,020 stand in its 5_eco database), and the
ECO's repair only adds. Commit 3fe50d2 lets the top's ECO repair pass take
out one hold cell at a time, before its hold repair, wherever the hold
slack through the cell less the cell's own delay keeps the 6 ps margin and
a guard of 4 ps (hold_trim_guard_ps in flow/vexec/settings.tcl; the
cluster keeps its flow). The nets that a removal rejoins are routed again
with the ECO's other changes.

make rebuilt R30 and V48's stages up to 5_eco byte for byte with the new
scripts, and laid out the ECO again as V50. The pass took out 563 of the
4,178 hold cells of 5_eco, and the hold repair after it added 2,428 against
V48's 3,842, because it now worked on the rejoined nets' estimates:

=====  ==========  =========  =========  ============  ===================
Run    Hold cells  Setup ps   Hold ps    Top cells     Placed cells, total
=====  ==========  =========  =========  ============  ===================
V48    8,020       +109.2     +8.7       63,229        242,573
V50    6,043       +109.2     +7.2       61,252        240,596
=====  ==========  =========  =========  ============  ===================

Slack is the flow's at the end of the ECO. The clock is V48's (insertion
402.7 ps, skew 46.7 ps), and the SLVT share of the top is 6.59%.
