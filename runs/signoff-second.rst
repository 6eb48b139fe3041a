..
   ============================================================================
   signoff-second.rst : second sign-off runs of both levels
   ============================================================================

==============================
Second sign-off runs
==============================

1. Runs
=======

The sign-off command ran on databases that make rebuilt from the committed
files, in all four modes at SS, TT and FF. Each run is listed below with the
database that it judged.

=========  =======  ===============================  =============================  ==========================
Run        Level    Database                         Command                        Verdict
=========  =======  ===============================  =============================  ==========================
S-C3       cluster  R21 (commit c804223)             signoff run, -j 8, --record    stopped, see 2
S-C4       cluster  R22 (commit 3d8af34)             signoff run, -j 8, --record    SIGNOFF PASS
S-V2       vexec    V22 on R22 (commit c7eebcd)      signoff run, -j 4, --record    FAIL, see 3
S-V3       vexec    V23 on R22 (commit f3ab49a)      --only crossings,structure     PARTIAL: both pass
S-V4       vexec    V24 on R22 (commit 6fa8739)      --only crossings, structure,   FAIL, on a stale pending row
                                                     grid, macros, slack, power,
                                                     ir
S-V5       vexec    V25 on R22 (commit f3acb98)      --only crossings, structure,   FAIL, on a stale pending row
                                                     slack, power, ir
=========  =======  ===============================  =============================  ==========================

2. The cluster
==============

Three changes since the first runs reached the cluster. Its M5 straps stand
every 2.7 um (R21), because the rows beside each macro's halo had been up
to 4.2 mV down. The register-file macros are read from copies of the kit's
views without their placeholder power, so that each counts the
specification's 1.0 mW; the first runs counted 5.06 mW a macro, 60.8 of the
cluster's 89.5 mW. And the ECO repairs setup once more behind its hold
repair (R22).

S-C3 ran on R21. Its IR drop passed, and its ir item failed only on the
pending row that was written for the first run's miss. Setup missed by
1.1 ps in func, capture and bist on one input port path, where a hold
buffer of the ECO followed its setup repair:

::

    setup/func/SS  -0.001078 ns  cfg_parity_clear[3] to parity_clear[3]$_SDFF_PP0_/D

Both faults needed a new run, so S-C3 was stopped during its last timing
checks (clocks, sdc, constrained, exceptions, levels, goals and record had
not reported). S-C4 ran on R22 with the row removed.

S-C4 passed every check that applies and gave SIGNOFF PASS in 43.7
minutes at 8 cores. Its check lines and main figures are given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  crossings    6 of 6 items passed, 478 s
    PASS  rtl          6 of 6 items passed, 1126 s
    PASS  coverage     3 of 3 items passed, 1160 s
    PASS  bench        14 of 14 items passed, 1230 s
    PASS  parasitics   3 of 3 items passed, 1245 s
    PASS  electrical   25 of 25 items passed, 1245 s
    PASS  slack        72 of 72 items passed, 1249 s
    PASS  corners      17 of 17 items passed, 1249 s
    PASS  macros       7 of 7 items passed, 1256 s
    PASS  routing      6 of 6 items passed, 1329 s
    PASS  equiv        6 of 6 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  gatesim      22 of 22 items passed, 1748 s
    PASS  power        3 of 3 items passed, 1876 s
    PASS  mutants      2 of 2 items passed, 1962 s
    PASS  ir           2 of 2 items passed, 2010 s
    PASS  exceptions   3 of 3 items passed, 2602 s
    PASS  constrained  33 of 33 items passed, 2603 s
    PASS  clocks       20 of 20 items passed, 2603 s
    PASS  sdc          42 of 42 items passed, 2605 s

    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

=============================  ===============  ===============================
Figure                         S-C4             Limit or note
=============================  ===============  ===============================
setup slack, SS                +3.5 ps          every mode but shift
hold slack, FF                 +2.5 ps
clock latency                  225 ps
clock skew                     37.7 ps
port register skew             19.4 ps          30 ps on ASAP7
clock slew                     32.9 ps          60 ps on ASAP7
power (workload)               29.6 mW          12.7 mW of it the macros
static IR drop                 0.21% (1.48 mV)  0.5%, the cluster's share
synthesized cells              36,107
=============================  ===============  ===============================

The record option wrote its 19 figures to runs/signoff.csv.

3. The top
==========

S-V2 judged V22, the top laid out on R22's views from the synthesis after
the reset and copy-wait changes (46,479 cells). Against the first run S-V1,
every scan path now meets: the exit latches are gone, the scan_in ports,
the clusters' scan_in pins and the scan_out ports are false outside shift,
and hold from ring_clk into the D pins of the core's ring registers is false
in shift. Size passes at 46,310 logic cells against 51,000, and setup and
hold meet in every mode at every corner. It took 155 minutes at 4 cores.
Its check lines are given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  placement    4 of 4 items passed, 134 s
    PASS  grid         7 of 7 items passed, 748 s
    PASS  lvs          7 of 7 items passed, 1324 s
    FAIL  crossings    8 of 13 items passed, 1417 s
    PASS  parasitics   3 of 3 items passed, 2334 s
    PASS  electrical   25 of 25 items passed, 2334 s
    PASS  bench        16 of 16 items passed, 2335 s
    PASS  slack        90 of 90 items passed, 2343 s
    PASS  corners      17 of 17 items passed, 2346 s
    PASS  power        5 of 5 items passed, 2405 s
    PASS  coverage     5 of 5 items passed, 2620 s
    PASS  macros       11 of 11 items passed, 2878 s
    OPEN  ir           1 of 2 items passed, 3137 s
    PASS  routing      6 of 6 items passed, 3966 s
    PASS  gatesim      22 of 22 items passed, 4421 s
    PASS  exceptions   3 of 3 items passed, 7917 s
    PASS  clocks       44 of 44 items passed, 7921 s
    FAIL  constrained  30 of 33 items passed, 7921 s
    PASS  sdc          44 of 44 items passed, 7933 s
    PASS  drc          3 of 3 items passed, 9120 s
    PASS  mutants      2 of 2 items passed, 9287 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL vexec (not signed off): 23 passed; failed: equiv, rtl, crossings, constrained;
      open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Four items failed and two stayed open. The equivalence and RTL checks
stopped on the configuration: its [[inserted]] entry named the clusters'
scan_in pins, and the command matches that entry against the top's own ports
only ("u_cluster*/scan_in* matches no port of the final netlist"). The entry
is gone; those 44 pins, which the stitch drives through the entry latches
where the RTL connects them to the scan_in ports, are the miss that S-V1
found and that stays open (signoff/pending). The goal of 31 lane MACs a
cycle stays open against 16. The constrained check found the crossing from
scan_in, false outside shift, into the ring_clk flop that began the top's
first chain without a bound. The crossings check took the scan_in ports, false outside
shift, for asynchronous inputs into the 44 entry latches, and found the
top's first chain passing from u_ring_node.u_acknowledge_sync.first_stage
straight into the lockup latch towards clk:

::

    fail unlisted/func: 44 crossings with no [[crossing]] entry: scan_in[42]
      (asynchronous) to scan_lockup_cluster3_9_in (clk)
    fail synchroniser/u_bist_ctrl.status_done: ... stage 1 of 2
      (u_ring_node.u_acknowledge_sync.first_stage) must feed one flip-flop of its
      own clock and nothing else, and feeds scan_lockup_0_62, ...

The IR drop read 1.98% on VSS against the top's 1.9% share (VDD passed),
13.9 mV at the middle of u_cluster2 against at most 5.8 mV at any cell of
the top. The drop analysis draws a block's current at the middle of each
supply pin shape, and each of the cluster's M6 straps was one shape across
the whole cluster, so every strap took its share of the cluster's 42 mA at
one point (the current file shows 2.2 mA on each M6 segment into those
points).

Three changes followed: the scan_in ports are listed as a crossing of their
own outside shift, the stitch moves a synchronizer's first stage off the end
of a clock domain (V23), and the cluster's LEF gives each supply strap as
segments of 5.4 um, the same metal (V24). V23 and V24 are V22's netlist laid
out again with these changes; both route clean with +10.2 ps of setup and
+8.1 ps of hold in the flow. S-V3 and S-V4 are partial runs on them, since a
whole run of the top takes over two hours:

::

    PASS  structure    7 of 7 items passed, 113 s
    PASS  grid         7 of 7 items passed, 204 s
    PASS  crossings    13 of 13 items passed, 299 s
    PASS  macros       11 of 11 items passed, 1556 s
    PASS  power        5 of 5 items passed, 1579 s
    PASS  slack        90 of 90 items passed, 1954 s
    FAIL  ir           2 of 3 items passed, 1971 s
    SIGNOFF FAIL vexec (not signed off): 6 passed; failed: ir; not run: ...

The ir item of S-V4 failed only because the pending row written for S-V2's
miss had nothing left under it ("nothing fails under the pending row
vexec:ir: remove the row"): both drops are within the top's share, and the
row is removed.

=============================  ===============  ===============  =====================
Figure                         S-V2 (V22)       S-V4 (V24)       Limit or note
=============================  ===============  ===============  =====================
setup slack, SS                +14.7 ps         +24.7 ps         shift 0.0 ps (latch)
hold slack, FF                 +8.6 ps           +8.1 ps
power (workload)               165.7 mW         166.5 mW         118.5 mW the clusters
static IR drop                 1.98% (13.9 mV)  0.86% (6.0 mV)   1.9%, the top's share
synthesized logic cells        46,310           46,310           51,000
=============================  ===============  ===============  =====================

With S-C4's 0.21%, the drop summed over both levels is 1.07% at peak power
(scripts/ir_total.py on S-C4 and S-V4), 1.34% at 1.25 times peak against 3%.
The checks that S-V4 did not run (equivalence, RTL comparison, gate
simulation, mutants, DRC, LVS, routing, clocks, constraints, levels, goals,
record) have not been run on V24; on V22 they are as listed above.

S-V2's constrained check then led to V25 (commit f3acb98 and the stitch of
commit a68cd6c): scan_in keeps the one-period bound into ring_clk outside
shift with a 100 ps outside share, and the ring_clk domain stands inside
chain 0, so that no chain starts or ends outside the core clock's domain.
S-V5 is a partial run on V25:

::

    PASS  structure    7 of 7 items passed, 101 s
    PASS  crossings    13 of 13 items passed, 207 s
    PASS  power        5 of 5 items passed, 1239 s
    PASS  slack        90 of 90 items passed, 1269 s
    FAIL  ir           2 of 3 items passed, 1837 s

Setup at SS is +8.0 ps in func, capture and bist (0.0 ps in shift, where a
lockup latch borrows), hold at FF +8.0 ps, and the IR drop 0.77% (5.4 mV)
against the top's 1.9%. Its ir item failed only on the pending row for
S-V2's miss, which the run read before the row was removed. The constrained,
equivalence, RTL, DRC, LVS, routing, clocks, mutants and remaining checks
have not run on V25.

4. Own checks on R22 and V25
============================

The project's own scripts ran on the final netlists and databases of R22
and V22, and again on V25, the layout of the committed flow. V25's results
are listed below; on V22 they differed only in the figures noted after the
table.

=======================  ========================================  ==========================
Check                    Result                                    Target
=======================  ========================================  ==========================
make scan-sim            pass: 11 cluster chains, 65 top chains    every chain shifts
make bist-sim-final      pass: 56 macros in 5,467 cycles           under 50,000 cycles
make xcheck-final        pass: 2,000 idle cycles                   no unknown control output
make slvt-share          cluster 7.20%, top 3.85%                  at most 25%
make cell-total          259,978 placed cells                      about 133,000 (fails)
make clock-tree          cluster 39.1 ps skew, 259.3 ps insertion  55.5 ps, 300 ps
make clock-tree          top clk 110.3 ps skew, 624.6 ps           55.5 ps, 300 ps (fails)
make clock-tree          top tck 33.7 ps skew, 349.3 ps            2,000 ps, 300 ps (fails)
make flat-timing         setup +31.2 ps (func), 0.0 ps (shift)     not negative
make flat-timing         hold -8.1 ps at FF, every mode            not negative (fails)
floorplan and scan       pass at both levels                       make layout-check
=======================  ========================================  ==========================

On V22 the top's SLVT share was 5.20%, its placed cells 79,794, its clk
skew and insertion 110.4 ps and 637.9 ps, tck's insertion 269.1 ps, and the
flat timing +15.0 ps of setup and -5.7 ps of hold.

The top's clock tree balances each cluster pin against the longest clock
path of the cluster's timing view, which the macro clock buffers set (about
293 ps at SS), while the cluster's registers average 241.5 ps. The top's
registers therefore arrive about 55 ps after the clusters' (587 to 625 ps
against 514 to 572 ps on V25), which the clock tree check reads as 110.4 ps of
skew. The same offset gives the flat hold miss on the op ports, because the
flat run takes the port budgets from the mean arrival over all registers.
A delay at each cluster's clock pin after the tree, or macro clock buffers
fed one level earlier inside the cluster, would close most of it; neither
was tried in these runs.
