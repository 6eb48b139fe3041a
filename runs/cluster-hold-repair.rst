=============================================
Cluster: hold repair on the extracted wires
=============================================

1. Inputs
=========

Runs R28 to R30 lay out the cluster's synthesis of commit 05ce28a, the
netlist of R27, from R27's placement, which make rebuilt byte for byte on
this machine before the trials (5_eco.def and the timing views, with R27's
figures). Each run changes one or two settings of the top's hold flow
(runs/vexec-hold-repair.rst) at the cluster.

=====  =====================================================================
Run    Flow
=====  =====================================================================
R28    R27 with HB1xp67 to HB4xp67 freed for hold repair, from the tree stage
R29    R28 without hold repair in the route stage
R30    R27 without hold repair in the route stage
=====  =====================================================================

2. Cause
========

R27's route stage found 116 endpoints short of the 6 ps hold margin on
global-route parasitics and put in 652 hold buffers, and the ECO on the
extracted wires then added 576 more (4_route.log and 5_eco.log of R27). As
at the top, the route stage pads on estimates that extraction does not
confirm: without it (R30) the ECO found 12 endpoints under the margin and
added 575 buffers, the same as after the route stage's repair.

The kit's delay cells did not serve the cluster. In R28 and R29 the tree
stage's repair left six endpoints short of the margin (sin_d[75] the worst,
-1.7 ps at FF), because each delay cell takes more setup slack than those
paths have, and the repair took those cells back (RSZ-9487 in 3_cts.log).
Both runs ended with hold and setup near zero, against 6 ps and 4.9 ps for
R27.

3. Results
==========

Slack is taken from the flow's stage reports, setup at SS and hold at FF
(R28's databases were not kept, so its hold at SS is not known). Hold cells are the instances that hold repair added
(hold*), counted in the stage's DEF. Placed cells leave out taps and fillers
(scripts/cell_total.py).

=====  =======  =======  =======  ==========  ============  ============
Run    Stage    WNS ps   Hold ps  Hold cells  Utilization   Placed cells
=====  =======  =======  =======  ==========  ============  ============
R27    tree     -0.3     +4.3     1,715       0.553         --
R27    routing  +0.3     +6.2     2,411       0.558         --
R27    ECO      +4.9     +5.7     2,987       0.561         45,489
R28    tree     -0.6     -0.2     1,347       0.549         --
R28    routing  +2.6     -1.3     2,244       0.554         --
R28    ECO      +0.1     -0.1     2,990       0.557         --
R29    routing  +0.7     -1.6     1,441       0.551         --
R29    ECO      +0.2     +0.1     2,216       0.554         44,714
R30    routing  +0.7     +4.2     1,759       0.554         --
R30    ECO      +4.9     +6.0     2,334       0.557         44,836
=====  =======  =======  =======  ==========  ============  ============

R28 and R29 have the same tree stage, and R30 has R27's. R28's placed
cells were not counted. R30 keeps R27's setup slack, holds 0.3 ps more and
has 653 fewer cells, 2,612 over the block's four instances.

A partial run of the sign-off command on R30 (S-C9, --only
timing,electrical, on the synthesis that R30 lays out) passed parasitics,
electrical, slack and corners with setup +5.8 ps at SS and hold +5.9 ps at FF
in every mode, against +4.5 ps and +6.4 ps for R27 in S-C7. It was stopped
while the clock and constraint audits ran. The whole run S-C10 later judged
R30 in full (runs/signoff-sixth.rst).

4. Change
=========

The cluster's settings leave hold out of the route stage
(route_hold_repair 0 in flow/cluster/settings.tcl) and keep the delay cells
barred, so that R30 is the cluster's flow from here on (commit 1cbed49).
The whole make signoff of that commit rebuilt R30 byte for byte from a fresh
clone, and synthesized and laid out the top on its views (V46).
