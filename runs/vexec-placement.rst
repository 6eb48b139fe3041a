=========================
Top placement, first pass
=========================

1. Inputs
=========

The top was placed on its synthesized netlist for the first time, around
four copies of the cluster abstract. The issue control RTL changed during
these runs, so four netlists were used, each synthesized from a copy of the
working tree taken at the start of its run. All figures rest on the
cluster's abstract and Liberty view and on the typical-only model of
fakeregfile_64x64, so they are estimates.

The netlists are listed below.

=======  =========================================================  =======  =======
Netlist  Source                                                     Cells    Flops
=======  =========================================================  =======  =======
A        commit 9b6d03f, chain counts 10 and 18 from the work tree  44,140   10,436
B        work tree, issue control rewritten                         53,987   11,570
C        work tree, later issue control                             53,482   11,738
D        work tree on commit 357b4ca                                51,130   11,818
=======  =========================================================  =======  =======

Netlists A to C use the cluster abstract of R4 (211.1 x 65.9 um, view from
placement, no clock tree). D uses the abstract of R10 (201.1 x 62.6 um),
whose views carry the cluster's clock insertion of 206 to 252 ps at SS.

2. Results
==========

Slack is taken after detailed placement with ideal clocks, setup at SS, from
the flow constraints. The worst register path leaves out the paths from
test_mode and scan_en (section 6). Overflow counts the crowded gcells of the
trial global route.

===  =======  =================================================  =======  ========  ========  ========
Run  Netlist  Change                                             WNS ps   Register  Issue to  Overflow
                                                                          path ps   cluster3
===  =======  =================================================  =======  ========  ========  ========
V1   A        committed flow, north strip 74 rows                -1261.0  -1261.0   -621.0    0
V2   A        repair_timing after repair_design                  -438.5   -306.1    -84.5     4
V3   A        V2, issue registers fenced in the north strip      -2625.6  --        --        40000
V4   B        V2                                                 -790.2   -790.2    -83.0     13902
V5   B        V2, north strip 148 rows                           -338.6   -145.8    +35.2     0
V6   C        V5                                                 -367.5   -123.7    +109.5    0
V7   C        V6, scan exit latches fixed at their pins          -270.1   -183.8    -183.8    0
V8   D        flow of 357b4ca (full repair), north strip 148     -581.8   -429.6    +117.4    0
V8   D        clock tree, cts.tcl of the cluster flow            -633.8   -114.9    +76.7     --
V9   D        V8, cluster and buffer macro pins on tracks        -183.9   -130.3    -15.2     0
V9   D        clock tree, cts.tcl of the cluster flow            -437.5   -171.0    +25.7     --
V10  D        V9 with the checked-out flow scripts               -183.9   -130.3    -15.2     0
V10  D        clock tree, delay cells allowed for hold           -437.5   -170.9    +24.8     --
===  =======  =================================================  =======  ========  ========  ========

Hold at FF was -8.0 to -11.8 ps at placement, and +3.6 to +4.2 ps behind
the tree.

3. Spread issue control (V1 to V5)
==================================

With the 20 um north strip of the plan, the placer pulled the issue
registers down the east and west strips, each next to the cluster whose ``op_``
pins it drives, and the hazard logic between them stretched over 600 to
1,100 um. In V1, 1,047 of the 2,285 issue control registers stood in the
north strip and the rest beside the clusters. The issue path to u_cluster3
ran through 19 buffers:

::

    u_issue_ctrl.cb_valid/QN -> ... -> load_slew21975 (326 ps) -> u_cluster3/op_alu_op[2]
    1661.1 arrival, 1040.0 required, -621.0 slack

Timing repair at placement (V2) mended most of the buffering. Holding the
issue, operation input, TAP, ring and BIST registers in the north strip by
an inclusive region (V3) failed: their gates stayed where the other ends of
their nets were, and every net between the strip and the east edge passed
the corner north-east of u_cluster0 (3514% of the routing capacity there).

The top has three times the plan's 17,000 cells, so the strip was too small
for the logic that belongs in it. A north strip of 148 rows (40 um) took the
die from 256.5 x 307.8 to 273.2 x 327.8 um at the same aspect ratio, and the
issue registers then stayed in the strip (V5 against V4): overflow fell from
13,902 gcells to none and the issue paths to every cluster met.

4. Scan exit latches (V7)
=========================

The lockup latch at the exit of each cluster chain passes data from the
falling edge, and scan_out has a budget of 445 ps outside the block in
func mode. That leaves about 78 ps for the latch and the wire to the south
edge. The placer left the latches near the clusters (V6, -123.7 ps on
scan_out[7] from u_cluster0). Fixed beside their pins (V7), they met at
placement, but behind the tree (V8) they miss by up to 98 ps, because the
latch is clocked later than the mean arrival from which the budget counts.

5. Pins off the tracks (V9)
===========================

In V1 to V8 the cluster column was placed at exact coordinates, and 567 of
the 730 cluster pins on M4 to M7 lay between the top's tracks in three of
the four clusters, as did the M4 pins of the buffer macros, which the
floorplan check reports. Both levels start their tracks at the same offsets
with pitches of 0.048 um (M4, M5) and 0.064 um (M6, M7), so each cluster's
origin is now snapped to 0.192 um, and the buffer macros are placed without
-exact, which moves them onto the M4 tracks. The channels became 5.9, 6.1
and 5.9 um, every cluster pin is on a track, and check_routability, which
had found V8 unroutable, passed V9.

6. Paths left
=============

At placement, the 8 register paths of V9 worse than -55 ps are all inside
the issue control, from the queue's copy and read fields through the
thermometer wait counters (q_copy_wait, q_copy_port, q_reads_is to
q_wait_therm, q_copy_wait and q_ok, and q_src_from to cb_ok). They are logic
depth, not wire:

::

    u_issue_ctrl.q_copy_wait[3]/QN -> 24 gates (OA331, AO33, AND5 ...)
      -> q_wait_therm[0]_scan_mux (AO22, 40.9 ps) -> q_wait_therm[0]/D
    1200.9 arrival, 1070.6 required, -130.3 slack

Behind the tree the same paths are worst (-171.0 ps), joined by the 32
scan exit latches (section 4) and three entry latches of u_cluster1, whose
scan_in pins face a channel without rows. V8 also showed u_bist_ctrl.clear
to the operation input's head_select registers at placement (18
endpoints), a clear of high fanout.

The paths from scan_en and test_mode are timed only by the flow
constraints, which leave both free. scan_en has 555 ps outside and the
cluster takes 500 ps of it inside, so nothing is left for the top's wire to
each cluster's scan_en pin (-339 to -692 ps). test_mode reaches every
asynchronous reset pin through the reset wrappers (-698 ps in V1).

The interface paths of V9 behind the tree are listed below (worst of each).

==================================================  ========
Path                                                Slack ps
==================================================  ========
Issue register to u_cluster3 ``op_`` pins           +25.7
Issue register to u_cluster0 to u_cluster2          +132.2
Copy T1, cluster ``copy_tx_`` pins to the switch    +394.3
Copy R, switch registers to ``copy_rx_`` pins       +280.7
sout_ready to the staging                           +34.4
West stream ports to their registers                +190.7
Stream buffer write and read                        +109.8
Stream buffer to each cluster's ``sin_`` pins       +231.4
==================================================  ========

The issue path to u_cluster3 is the flat path of the plan's issue budget,
because the cluster's view times the ``op_`` pin to its D register as the pin's
setup. The issue register is clocked at 528 ps and the pin is reached at
1387 ps, and u_cluster3's clock pin at 301 ps less the view's setup of
-27 ps requires it at 1413 ps.

7. Clock tree (V9)
==================

The tree builder balanced the four cluster clk pins with the insertion of
their views: the pins are reached at 305 to 338 ps at SS, and the issue
register, for one, at 528 ps. The tree builder counts 289 to 531 ps over
all its sinks. The tree has 609 buffers on 14 levels, and its
skew at the registers is 42.5 ps by the tree builder's count. The 8 buffer
macros are hung on register leaves and clocked at 606 to 648 ps, about
100 ps after the registers around them.

Hold repair at FF added 8,854 buffers. 2,822 drive scan inputs, because the
flow constraints leave scan_en free, and 1,339 the input port registers of
the stream (in_data), the operation input (port_data) and the staging
entries fed from the clusters' ``sout_`` pins. The ports' minimum delay counts
from the mean clock arrival, so every port register clocked after the mean
needs one. V10 repeats V9 with the flow scripts as checked out at its start,
which place identically and allow the HB delay cells for hold: 5,753 hold
buffers. Its port registers stand within -7.2 to +5.9 ps of the mean
arrival (496.6 ps) at SS and -9.4 to +13.1 ps at FF.

8. Power grid and bumps
=======================

The grid's via arrays above M6 were read back from the floorplan DEF and
held to the rule deck's cut spacing. They are listed below.

=====  =========  ==============  ===========  ============
Cut    Cut nm     Pitch setting   Spacing nm   Deck min nm
=====  =========  ==============  ===========  ============
V5     24 x 288   default         34           33
V6     32 x 32    0.340 x 0.080   308 x 48     45
V7     32 x 32    0.080           48           45
V8     40 x 40    0.114           74           57
=====  =========  ==============  ===========  ============

signoff/vexec_power_sources.toml is written by flow/vexec/bumps.py from the
V10 floorplan (make layout-vexec writes it again from each floorplan): 6 x 7
bumps at 50 um, 99 VDD and 104 VSS feed points on the M9 straps under 20 um
pads. Its check (bumps.py --check, make layout-check-bumps) passes on it and
fails on a list of two offset 50 um grids, one a rail:

::

    FAIL 18 bumps fed, 6 x 7 = 42 fit the die
    FAIL VDD bump at (6.193, 107.41) has 2 points, its straps take 3

It also failed on the list of the 256.5 x 307.8 um die held to the present
floorplan (39 bumps fed, 132 faults). The IR drop itself was not run.

9. Not checked
==============

Nothing was routed, and no sign-off run was made on these layouts. The
chains are over the limit (18 chains of 652 or 653 flops for 11,740 scan
flops, where 20 ports would give 587), and the passing cluster chains count
8 a cluster because the abstract has eight scan ports, so the floorplan
check fails on chain count and chain length. The north strip of 148 rows
was set in a copy of the shared settings for V5 to V9, and by the top's own
settings for V10. The tree stage stopped at its last step
(write_port_clocks, on the TAP's falling-edge registers) after saving its
database. The via arrays were held to the deck's cut spacing only, not to
its other rules.
