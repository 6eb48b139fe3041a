======================================
Top routing and ECO, eleven-port views
======================================

1. Inputs
=========

Runs V14 and V15 take the top from synthesis to the ECO stage on the
cluster views of run R17. V14 ran the committed flow from a copy of its
scripts. V15 is the same flow run by make into build/layout/vexec, with
the netlist and the cluster views given as make variables, and it gives
the same database. All figures rest on the cluster's abstract and Liberty
views and on the typical-only model of fakeregfile_64x64, so they are
estimates.

The netlist and the views are listed below.

=====================  ==================================================================
Input                  Source
=====================  ==================================================================
Netlist G              commit 67c7e57, the top synthesized against R17's slow view
                       (51,462 cells, 11,830 flops, 7,836 um2)
Cluster abstract       R17 after its ECO: 222.4 x 69.4 um, eleven scan ports
Cluster insertion      max_clock_tree_path 293 ps at SS and 170 ps at FF, min 192 and 113 ps
=====================  ==================================================================

Netlist G carries the buffer macros' own BIST select flops and the copy
bundle select per cluster (commit de3fdb0). The flow constraints free
scan_en and test_mode from the crossing bounds, and the routing stage does
no design repair at the top (commit 67c7e57). With eleven scan ports a
cluster, the 44 cluster chains pass through the top and its own 21 chains
stitch at 559 and 560 flops, with 89 lockup latches.

2. Results
==========

Slack is taken at SS for setup and FF for hold, from the flow constraints,
with ideal clocks at placement, the built tree after it, the global routes
at the global stage and the stage's own extraction after routing. The
figures of V14 are listed below. V15 repeated every one of them.

==========  =======  ======  ========  =======  ========  ====  ======================
Stage       WNS ps   TNS ps  Hold ps   Hold SS  Overflow  DRC   Core um (utilization)
==========  =======  ======  ========  =======  ========  ====  ======================
placement   0.0      0.0     +3.0      +17.8    0         --    282.7 x 339.7 (0.770)
tree        0.0      0.0     +6.8      +18.7    --        --    282.7 x 339.7 (0.780)
global      -48.4    -503.6  +8.1      +21.6    106       --    282.7 x 339.7 (0.786)
routing     0.0      0.0     +8.0      +21.7    --        0     282.7 x 339.7 (0.786)
ECO         0.0      0.0     +9.7      +26.2    --        0     282.7 x 339.7 (0.790)
==========  =======  ======  ========  =======  ========  ====  ======================

Setup at FF is +113.8 ps after the ECO. No slew, capacitance or fanout
limit is broken. The die is 284.9 x 341.8 um (1.200). The stages took 1.6,
1.2, 3.2 and 0.9 minutes at 4 threads.

The worst setup slack of 0.0 ps is a latch borrowing at each scan exit
latch, not a miss. Its data comes from a cluster's scan_out pin and crosses
the column to the south edge through eight buffers, so it reaches the latch
92 ps after the latch opens:

::

    u_cluster0/scan_out[4] 772.4 -> ... -> scan_lockup_cluster0_4_out/D 1268.3
    latch opens at 1191.8, 92.4 time borrowed, 0.0 slack

The borrowed time is charged to the path from the latch to scan_out[4],
which has 9,216 ps left in the flow constraints. The worst path between
flops is in the issue control (q_copy_wait[3] to q_wait_therm[1], +6.7 ps).

3. Clock tree and the cluster's insertion
=========================================

The tree builder balances each cluster's clk pin with the insertion that the
view gives. The pins are reached as listed below, with the cluster's own
register arrivals (mean 233.2 ps at SS and 134.5 ps at FF in R17) added to
the middle of each pin's early and late arrival.

==========  ==============  ==================  ==============  ==================
Cluster     Pin at SS ps    Registers at SS ps  Pin at FF ps    Registers at FF ps
==========  ==============  ==================  ==============  ==================
u_cluster0  354.3 to 398.6  609.7               214.7 to 241.5  362.6
u_cluster1  347.6 to 391.2  602.6               213.3 to 239.9  361.1
u_cluster2  330.4 to 371.5  584.2               205.5 to 231.1  352.8
u_cluster3  360.1 to 404.6  615.6               225.4 to 253.3  373.9
==========  ==============  ==================  ==============  ==================

The top's own registers are reached at 616.0 to 654.1 ps at SS (mean 634.7
ps) and 369.8 to 398.2 ps at FF (mean 382.5 ps). The cluster registers
therefore run 19 to 51 ps ahead of the top's at SS, and 9 to 30 ps at FF.
The tree builder balances each pin with the view's insertion, which spans
192 to 293 ps at SS because it counts the register file macros' clock pins,
and not with the mean of the cluster's registers. The views time every
interface path with this offset, so the figures in section 5 include it.
It costs hold buffers on the paths from the clusters' outputs into the top's
registers (section 6).

The clock insertion at the top's registers (about 635 ps at SS) is the
cluster's insertion plus the top's tree to the cluster pins, and lies over
the 300 ps insertion limit of the clock tree check.

4. Port registers
=================

The port registers' clock arrivals against the mean of their clock, after
the ECO, are listed below. They stand within the 30 ps of sign-off's rule at
both corners, where V13 had one register at +31.2 ps.

=========  ========  ====================  ====================
Clock      Corner    Earliest ps           Latest ps
=========  ========  ====================  ====================
clk        SS        -18.8                 +17.9
clk        FF        -11.0                 +15.2
ring_clk   SS        -0.6                  +0.5
ring_clk   FF        -0.4                  +0.5
tck        SS        -1.1                  +1.2
tck        FF        -0.8                  +0.8
=========  ========  ====================  ====================

The earliest at SS is u_stream_buffer.in_data[487] and the latest
u_out_staging.g_entry[2].data[98].

5. Interface paths
==================

The worst setup path of each interface after the ECO is listed below
(flow/vexec/paths.tcl on the extracted ECO database).

=================================================  ========
Path                                               Slack ps
=================================================  ========
Issue register to u_cluster0 and u_cluster1        +170.0
Issue register to u_cluster2                       +65.9
Issue register to u_cluster3                       +62.8
Copy T1, cluster ``copy_tx_`` pins to the switch   +425.4
Copy R, switch registers to ``copy_rx_`` pins      +142.8
sout_ready to the staging                          +7.8
West stream ports to their registers               +134.7
Stream buffer write (BIST select to wdata_in)      +54.7
Stream buffer read                                 +300.7
Stream buffer to each cluster's ``sin_`` pins      +214.9
=================================================  ========

The BIST select of the buffer macros, -219.4 ps in V13 with one flop for
all eight macros, meets with +54.7 ps with one flop a macro.

6. Hold repair and the ECO
==========================

Hold repair added 11,256 buffers behind the tree, 6,923 on the global
routes and 3,833 in the ECO, 22,012 in all. The ends of their chains are
listed below by what they drive.

=================================================  ======
Chain end                                          Count
=================================================  ======
Scan inputs of flops (scan_en is free in the flow)  4,901
Output staging entries, fed from ``sout_`` pins     1,564
Stream buffer input registers                       490
Operation input registers                           448
Copy switch registers, fed from ``copy_tx_`` pins   369
Other gates and registers                           2,284
=================================================  ======

The routed database already met setup and hold, but the repair also pads
endpoints that meet hold by little (4,361 in the ECO), so the ECO changed
5,047 cells, routed 9,160 nets again and left zero violations. Cell area
grew from 10,371 um2 at placement to 12,231 um2.

7. Not checked
==============

No sign-off run was made on this database, so setup and hold rest on the
flow's own extraction. The chains were not flushed by simulation, and the
netlist was not checked for equivalence. Flat timing across the cluster
boundary was not run. The GDS was streamed with the cluster's GDS of R17
merged, and no DRC or LVS deck was run on it.
