===========================================
Top timing closure, clock tree and routing
===========================================

1. Inputs
=========

Runs V11 to V13 place the top with the decoded issue stage of commit
c2b1316, take it through the clock tree, and V13 through routing. Each run
used a copy of the flow scripts as checked out at its start, so the layout
scripts of the cluster flow were the working tree's. The cluster view is the
abstract of R10 (201.1 x 62.6 um), as in V8 to V10. All figures rest on
that abstract and on the typical-only model of fakeregfile_64x64, so they
are estimates.

The abstract has eight scan ports a cluster, and the RTL now has eleven.
Synthesis refuses the view against the RTL, so both netlists were
synthesized with the cluster as a black box and without its timing. Layout
connects scan ports 0 to 7 of each cluster and leaves scan_in and scan_out
11k+8 to 11k+10 open. The 21 top chains stitch at 559 and 560 flops.

The netlists are listed below.

=======  ============================================================  =======  =======
Netlist  Source                                                        Cells    Flops
=======  ============================================================  =======  =======
E        commit 12c5014, RTL as committed                              51,204   11,818
F        E with one copy of the copy bundle's field select a cluster   51,316   11,822
=======  ============================================================  =======  =======

2. Results
==========

Slack is taken at SS from the flow constraints, with ideal clocks at
placement, the built tree after it, and the stage's extraction after
routing. The worst register path leaves out the paths that start at
test_mode and scan_en (section 5).

===  =======  ========================================  =========  =======  ========  ============================================
Run  Netlist  Change                                    Stage      WNS ps   Register  Worst register path
                                                                            path ps
===  =======  ========================================  =========  =======  ========  ============================================
V11  E        flow of the working tree                  placement  -6.2     -6.2      scan_lockup_cluster1_4_in to u_cluster1
V11  E        same                                      tree       -462.0   -9.5      scan_lockup_cluster1_3_in to u_cluster1
V11  E        same                                      routing    --       --        stopped in global routing (section 6)
V12  E        entry latches fixed at their pins         placement  -181.8   -181.8    cb_valid to u_cluster2/op_alu_op[3]
V13  F        V12, field select copied a cluster        placement  -125.7   -22.6     cb_select[2] to u_cluster2/op_alu_wdelay[0]
V13  F        same                                      tree       -560.0   0.0       u_cluster1/scan_out[3] to its exit latch
V13  F        no design repair on the global routes     routing    -500.7   -219.4    bist_mode_q to the stream buffer macros
===  =======  ========================================  =========  =======  ========  ============================================

Overflow was 0 at every placement, and 291 gcells in V13's first global
route and 1,626 after its repair. Detailed routing of V13 ended without
violations in 6 minutes at 4 threads. Hold at FF was +1.9 to +2.4 ps at
placement, +6.2 and +6.5 ps behind the tree and +5.9 ps after routing, with
14,372 hold buffers in V13.

3. Issue control
================

In every run the issue control's own paths met with room, so the decoded
stage of commit c2b1316 needs no further change for depth. The worst of
them in V13 were the copy waits (q_copy_wait and q_copy_reads_is into
q_copy_wait, q_wait_therm and q_ok), then the copy bundle forming
(q_src_from into cb_ok) and the head select of the operation input. The
worst slack of each group is listed below.

=========================================  ========  ========  ========
Path                                       V11 tree  V13 tree  V13 routed
=========================================  ========  ========  ========
Inside the issue control                   +36.7     --        +58.8
Operation input to the issue control       +72.5     --        +70.2
Issue control to the operation input       --        --        +241.2
Issue to u_cluster0 to u_cluster2          --        --        +226.8
Issue to u_cluster3                        --        --        +146.0
=========================================  ========  ========  ========

The field outputs to the clusters are not. Each of the nine fields that an
inserted copy bundle replaces (39 bits a cluster) passes a 2:1 mux under
cb_valid, and the placer draws the muxes down to the pins of their cluster, so the
single cb_valid flop drove a net the length of the column. V11 met with
+68.7 ps, but the same netlist with only the entry latches moved (V12)
gave -181.8 ps through 15 buffers:

::

    u_issue_ctrl.cb_valid/QN -> rebuffer3398 ... rebuffer3411 (206.5 ps)
      -> _075611_ (NAND2x2) -> u_cluster2/op_alu_op[3]
    1126.0 arrival, 944.3 required, -181.8 slack

Netlist F keeps one copy of the flop for each cluster (cb_select), loaded
with the same value, and an assertion holds the copies equal. V13 placed
it at -22.6 ps, and behind the tree and after routing every issue path to a
cluster met with 146 ps or more.

4. Scan entry latches (V12)
===========================

The entry latch of each cluster chain opens on the falling edge, so the
wire from it to the cluster's scan_in pin has half a period. The channels
have no rows, and the placer left the latches of the lower clusters between
their pin and the scan_in port on the south edge, up to 200 um from the
pin. flow/vexec/pins.tcl now fixes each on the free site nearest its pin,
at the end of the channel in the west or east strip. The port side is a
multicycle path. The worst entry latch went from -6.2 ps (V11, placement)
and -9.5 ps (tree) to +112.8 ps routed (V13).

5. Test controls
================

Behind the tree the worst paths run from scan_en and test_mode into the
ring node and the TAP (-455 to -560 ps). The flow constraints give these
ports a 9-cycle multicycle, but the clock crossing bounds
(set_max_delay 1111 -from clk to ring_clk and to tck) also take them,
because their input delay is on clk, and win. The input delay of 555 ps
from the mean clock arrival (512 ps) leaves nothing of the 1,111 ps:

::

    scan_en (in) 1126.4 -> u_ring_node.ring_out_addr[9]/SE 1529.6
    1111.0 max_delay, -462.2 slack (V11, tree)

No layout mends this. In the sign-off modes both ports are constant, so
only the flow constraints time these paths.

6. Routing
==========

The routing stage of the cluster flow repairs the design on the global
routes. At the top that step reported 18,215 nets into or over the
clusters that need sharper edges and inserted 19,195 buffers (V11), after
which the incremental global route overflowed 17,006 gcells and stopped
(GRT-0232). Timing by the tables alone (set_signoff_aim -placed) changed
nothing in a first try of V13 (18,142 buffers). V13 then ran with setup and
hold repair alone on the global routes, routed without violations, and
kept slew and load as repaired behind the tree. V13's private copy also
carried the port-clock pattern of the tree stage that skips the TAP's
falling-edge registers, without which the tree stage stopped at its last
step in V11.

7. Paths left
=============

After routing, the register paths that miss are those from
u_stream_buffer.bist_mode_q to the inputs of all 8 buffer macros (-219.4
ps). Behind the tree they met with +24.5 ps. Hold repair on the global
routes then put 15 hold buffers on the trunk of that net, before its
branches, for the 50 ps hold of the macro inputs, and the branches reach
about 1,000 pins through a chain of repair buffers. The other interfaces
after routing are listed below.

==================================================  ========
Path                                                Slack ps
==================================================  ========
Cluster scan_out to the exit latches                +74.6
sout_ready to the staging                           +58.9
West stream ports to their registers                +100.3
Copy T1, cluster ``copy_tx_`` pins to the switch    +391.8
Copy R, switch registers to ``copy_rx_`` pins       +245.2
==================================================  ========

The clock tree reaches the registers at 494.6 to 543.5 ps at SS (mean
512.3 ps) and the cluster clk pins at 263.7 to 279.5 ps. The port
registers stand within -17.7 and +31.2 ps of the mean at SS, so
u_stream_buffer.in_data[108] is 1.2 ps past the 30 ps rule.

8. Not checked
==============

No sign-off run was made. The chains were not flushed by simulation. The
cluster's scan ports 8 to 10 are open at the top until the cluster
abstract has eleven. The top's netlists were not checked for equivalence.
The ECO stage was not run.
