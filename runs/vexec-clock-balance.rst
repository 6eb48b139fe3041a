==========================================================
Top: entry latches in the RTL and the clusters' clock pins
==========================================================

1. Inputs
=========

Runs V26 to V28 lay out the top's synthesis of commit 4f89dd9, the first
with the clusters' scan entry lockup latches in the RTL (47,200 cells and
11,831 flops in build/synth/vexec/cells.txt, with the 44 DLLx1 entry
latches; worst synthesis slack -117.9 ps against the cluster's slow view), on the cluster views of R22 (build/views/cluster,
with the segmented supply pins of commit 6fa8739). The cluster was laid out
again by the committed flow of commit 4f89dd9 as R23, whose final DEF is
byte for byte R22's.

=====  =====================================================================
Run    Flow
=====  =====================================================================
V26    commit 4f89dd9 with the delay at each cluster's clock pin after the
       tree (the code of commit 09d2f4f without the ECO's second balance)
V27    V26 with the delay switched off by a hook (block_clock_pins empty)
V28    commit 09d2f4f: V26 and the ECO's second balance on the routed wires
V29    V28 with the TAP's registers in a 60 x 20 um region at the north edge,
       centered on the tck pin (tap_region_size set by a hook)
V30    V28's routed database through the ECO stage that also buffers input
       ports at their pins (port_buffer_reach 20 um, commit bd4959c)
V31    commit bd4959c from the netlist, to see that V30 is what the
       committed flow builds
V32    V28's routed database through the ECO stage that also puts buffers
       towards a far load, at most 80 um apart (commit 308b031)
=====  =====================================================================

2. Cause
========

The own clock tree check on V25 read 110.3 ps of skew at the top's clk,
against 55.5 ps, with the clusters' registers counted at their pin's
arrival plus their own arrival in the cluster, and flat timing held -8.1 ps
at FF on the op ports. The tree builder balances a cluster's clk pin
against the longest clock path of the cluster's timing view, which is the
path to the register-file macros (max_clock_tree_path 292.9 ps at SS in
R22's slow view). The cluster's 5,897 flops arrive at 220.2 to 259.3 ps,
241.5 ps on average (R22's clock tree report), so the clusters' registers
clocked about 50 ps ahead of the top's. The flat run takes its port budgets
from the mean arrival over every register of the block, most of which are
the clusters', so the top's op_input registers lost that much hold.

3. Change
=========

After the tree, flow/common/cts.tcl puts BUFx4 cells in series at each
cluster's clk pin until the cluster's mean register arrival (pin arrival
plus the cluster's own mean from its clock tree report) is within 7.5 ps of
the mean of the top's registers, at SS on estimated wires. The ECO stage,
flow/common/eco.tcl, measures the same on the routed wires and adds a
buffer, or takes out the one that drives the pin, for each whole 25 ps of
difference (a BUFx4 of a chain adds 25 ps at SS on V26's routed wires).

4. Results
==========

Slack is taken from the flow's stage reports as in the run table of
runs/README.rst (setup at SS, hold at FF).

===  =========  =======  ======  =======  ========  ===  ===========  ======
Run  Stage      WNS ps   TNS ps  Hold ps  Overflow  DRC  Utilization  Cells
===  =========  =======  ======  =======  ========  ===  ===========  ======
V26  placement  -186.6   -490.3  +2.1     0         --   0.762        69,902
V26  tree       +1.0     0.0     +7.2     --        --   0.769        76,499
V26  global     +34.6    0.0     +8.4     44        --   0.779        85,724
V26  routing    +28.0    0.0     +2.8     --        0    0.779        --
V26  ECO        +27.9    0.0     +6.0     --        0    0.781        --
V27  tree       +1.0     0.0     +6.6     --        --   0.771        78,210
V27  global     -60.5    -804.7  +6.9     174       --   0.789        97,873
V28  ECO        +27.9    0.0     +6.0     --        0    0.781        --
===  =========  =======  ======  =======  ========  ===  ===========  ======

V27 was stopped during detailed routing: at global route it stood 95 ps
behind V26, with 12,000 more cells from the global-route repair, so the
delay is kept. V28's floorplan, placement, tree and routing are byte for
byte V26's; the cell counts after routing include fill.

The tree put two or three buffers at each pin (V26 and V28, 3_cts.log).
On the routed wires the four pins arrived 47 ps apart (365.5 to 412.2 ps),
so that the clusters' mean register arrivals stood from -17.2 to +29.5 ps
off the top's 624.2 ps. V28's ECO took one buffer from u_cluster0 and
u_cluster1 and added one at u_cluster3 (5_eco.log), which brought the pins
to 378.1 to 391.7 ps, 13.6 ps apart.

The own clock tree check (scripts/clock_tree.py) on the routed clock tree
reports:

=====  ========  ======  ==============  =========================
Run    Skew ps   Limit   Insertion ps    Range, ps
=====  ========  ======  ==============  =========================
V25    110.3     55.5    624.6           514 to 625
V26    85.8      55.5    671.5           585.7 to 671.5
V28    62.1      55.5    651.0           588.9 to 651.0
=====  ========  ======  ==============  =========================

V28's top flops arrive at 598.1 to 647.6 ps and the clusters' registers at
598.3 to 651.0 ps; the 44 entry lockup latches of the cluster chains, sinks
of the top's tree beside the cluster pins, arrive at 588.9 to 628.4 ps and
set the low end. Without them the range would be 52.9 ps. The miss stays
open in signoff/pending.

Flat timing (scripts/flat_timing.tcl, both netlists with their SPEF) on
V26: setup +30.75 ps at SS in func, hold +6.35 ps at FF in func and shift,
0.00 ps setup in shift (the scan latch). The results on V28 are in
runs/signoff-third.rst.

5. TAP region (V29)
===================

The own clock tree check on V28 read tck's insertion at 332.6 ps against
300 ps. The TAP's data register bits stood in both side strips, up to
130 um from the tck pin (x 23 to 27 um and 245 to 254 um), beside the BIST
and cluster logic that they capture, and tck's tree reached them through
nine levels of buffers. V29 holds the 78 TAP registers in a 60 x 20 um
region at the north edge (flow/vexec/floorplan.tcl, tap_region_size). At
the tree, tck's sinks arrived at 101.6 to 114.0 ps against 299.2 to 328.0 ps
in V28 (estimated wires), and the routed check reads tck 110.8 ps of
insertion and 12.4 ps of skew. The rest of the top came out worse: the
global route overflowed on 530 gcell edges (44 in V28), setup after the ECO
was +6.1 ps (+27.9 ps in V28), and clk's insertion at the top's registers
rose to 727.6 ps (651.0 ps), with 69.4 ps of skew. The region is left off
(tap_region_size empty) until the clk tree's change is understood; tck's
insertion stays open in signoff/pending.

6. Port buffers (V30)
=====================

Sign-off run S-V7 on V28 failed its electrical check on four pins over the
slew limit, rebuffer68/A and rebuffer64/A the worst at 0.53 ns against
0.32 ns at SS in every mode. Each is the first load of a cluster scan_in
port, 214 um from its pin on the south edge: the timing-driven placement
had buffered the 44 cluster scan_in nets before buffer_ports, which then
left them without a port buffer, and the flow holds the port nets from
repair. In V28, 57 input ports had no load within 20 um of their pin (the
44 cluster scan_in ports, scan_en, tdi, tms and test_mode among them).
V30 takes V28's routed database through the ECO stage of the committed
flow, which now gives each such port a buffer at its pin first
(buffer_far_ports in flow/common/procs.tcl); its nets are routed again
with the ECO's own. All 57 got a buffer, none is left without a load
within 20 um, and the ECO ends at +27.9 ps of setup and +6.0 ps of hold
with no routing violations, as V28's did.

V31, the committed flow of commit bd4959c run from the netlist, gave a
routed DEF byte for byte V28's and an ECO DEF byte for byte V30's. The
partial sign-off run S-V8 (electrical and slack) on V30 still failed the
same four pins: rebuffer68/A at 0.54 ns, now driven by the port buffer
across the same 214 um. The flow's own timer on V30's extraction agreed
(rebuffer68/A 561 ps, rebuffer64/A 512 ps, rebuffer51/A 423 ps,
rebuffer47/A 395 ps, against 320 ps). V32's ECO also puts buffers on the
straight line from the pin towards the farthest load, at most 80 um apart:
three on each of the five 214 um scan_in nets of cluster 1, two on scan_en
and on the 141 um nets of cluster 2. The flow's timer then finds no pin over
the slew limit (rebuffer68/A 122 ps), and the ECO ends at +27.9 ps of setup
and +6.0 ps of hold with no routing violations.

