..
   ============================================================================
   signoff-third.rst : third sign-off runs of both levels
   ============================================================================

==============================
Third sign-off runs
==============================

1. Runs
=======

The sign-off command (signoff 1.6d) ran on databases that make built from
the committed files, in all four modes at SS, TT and FF. Each run is listed
below with the database that it judged. A partial run (--only) is no
sign-off.

=========  =======  ===============================  =============================  ==========================
Run        Level    Database                         Command                        Verdict
=========  =======  ===============================  =============================  ==========================
S-V6       vexec    V26 on R22 (commit 4f89dd9)      --only equiv,rtl,structure     FAIL, on two stale pending
                                                                                    rows; all three pass
S-V7       vexec    V28 on R22 (commit 3cb0860)      signoff run, -j 8, --record    FAIL, see 2
S-V8       vexec    V30 on R22 (commit bd4959c)      --only electrical,slack        FAIL: electrical
S-V9       vexec    V32 on R22 (commit 308b031)      --only electrical,slack        PARTIAL: both pass
S-C5       cluster  R22 (commit f30ff77)             signoff run, -j 8, --record    see 3
S-V10      vexec    V32 on R22 (commit f30ff77)      signoff run, -j 8, --record    see 4
=========  =======  ===============================  =============================  ==========================

2. The top on V28 (S-V7)
========================

S-V6 ran the equivalence, RTL and structure checks on V26, the first layout
with the scan entry latches in the RTL. Each of equiv and rtl passed 6 of
its 7 items and failed only on its pending row, which had nothing left to
cover (commit 3cb0860 removed both rows).

S-V7 ran whole on V28 in about 106 minutes at 8 cores. Its check lines are
given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  placement    4 of 4 items passed, 177 s
    PASS  bench        16 of 16 items passed, 206 s
    PASS  coverage     5 of 5 items passed, 294 s
    PASS  crossings    13 of 13 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  grid         7 of 7 items passed, 801 s
    PASS  rtl          6 of 6 items passed, 883 s
    PASS  gatesim      22 of 22 items passed, 1070 s
    PASS  lvs          7 of 7 items passed, 1347 s
    PASS  power        5 of 5 items passed, 1365 s
    PASS  macros       11 of 11 items passed, 1388 s
    PASS  parasitics   3 of 3 items passed, 1425 s
    FAIL  electrical   13 of 25 items passed, 1426 s
            fail slew/func/SS: 4 pins over; worst rebuffer68/A 0.5323 ns (at most 0.32), rebuffer64/A 0.4852 ns (at most 0.32)
    PASS  slack        90 of 90 items passed, 1433 s
    PASS  corners      17 of 17 items passed, 1433 s
    PASS  ir           2 of 2 items passed, 1813 s
    PASS  routing      6 of 6 items passed, 3006 s
    PASS  mutants      2 of 2 items passed, 4401 s
    PASS  drc          3 of 3 items passed, 4703 s
    PASS  exceptions   3 of 3 items passed, 6120 s
    PASS  clocks       44 of 44 items passed, 6122 s
    FAIL  constrained  33 of 34 items passed, 6122 s
            fail pending/*: nothing fails under the pending row vexec:constrained: remove the row
    PASS  sdc          44 of 44 items passed, 6128 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail cluster: build/signoff/cluster/report.json says PASS, but changed since: rtl/top/vexec.sv
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL vexec (not signed off): 25 passed; failed: electrical, constrained, levels; open: goals

The electrical check failed the same four pins in every mode and corner
(12 items): the first loads of cluster scan_in ports, 214 um from their
pins, which the port nets' hold from repair left unbuffered
(runs/vexec-clock-balance.rst, section 6). The constrained check passed all
its own items: the crossing from scan_in into the ring_clk domain that S-V2
found unbounded is gone with V25's chain order, so the pending row went
(commit f30ff77). The levels check found the cluster's pass of S-C4 older
than the top's RTL change, since the cluster's run reads the whole RTL for
its testbench; S-C5 runs the cluster again. The goal of 31 lane MACs a
cycle stays open at 16 (signoff/pending). The run's figures are in
runs/signoff.csv (setup 0 ps, the shift latch; hold +8.7 ps; 165.9 mW;
47,200 synthesized cells).

S-V8 ran the electrical and slack checks on V30, whose ECO buffers such
ports at their pins. Electrical failed on the same four pins, now at
0.54 ns from the port buffer across the same wire. S-V9 ran them on V32,
whose ECO also puts buffers at most 80 um apart towards the far load: 25 of
25 electrical items and 90 of 90 slack items pass, hold +8.7 ps.

3. The cluster again (S-C5)
===========================

The top's RTL change made the cluster's pass of S-C4 stale for the top's
levels check, since the cluster's run reads the whole RTL for its
testbench. S-C5 ran the cluster's whole sign-off again on R22, the same
database (R23, the cluster laid out again by the committed flow, is byte
for byte R22). It gave SIGNOFF PASS in 36 minutes at 8 cores, with the
same 19 figures that S-C4 wrote to runs/signoff.csv (setup +3.5 ps, hold
+2.5 ps, 29.6 mW, 36,107 synthesized cells). Its verdict line:

::

    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

4. The top on V32 (S-V10)
=========================

S-V10 ran whole on V32, after S-C5, in 89 minutes at 8 cores. Every check
that applies passed, and the one open item is the throughput goal, which
stands on the pending list. Its check lines and the main items are given
below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  crossings    13 of 13 items passed, 265 s
    PASS  coverage     5 of 5 items passed, 289 s
    PASS  grid         7 of 7 items passed, 592 s
    PASS  rtl          6 of 6 items passed, 726 s
    PASS  equiv        6 of 6 items passed, 728 s
    PASS  gatesim      22 of 22 items passed, 939 s
    PASS  macros       11 of 11 items passed, 1192 s
    PASS  power        5 of 5 items passed, 1233 s
    PASS  lvs          7 of 7 items passed, 1245 s
    PASS  parasitics   3 of 3 items passed, 1440 s
    PASS  electrical   25 of 25 items passed, 1441 s
    PASS  slack        90 of 90 items passed, 1448 s
    PASS  corners      17 of 17 items passed, 1449 s
    PASS  ir           2 of 2 items passed, 1693 s
    PASS  routing      6 of 6 items passed, 1987 s
    PASS  drc          3 of 3 items passed, 3924 s
    PASS  mutants      2 of 2 items passed, 4010 s
    PASS  exceptions   3 of 3 items passed, 5297 s
    PASS  constrained  33 of 33 items passed, 5298 s
    PASS  clocks       44 of 44 items passed, 5298 s
    PASS  sdc          44 of 44 items passed, 5304 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vexec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

::

    setup/func/SS    +0.044787 ns  sout_ready to u_out_staging.sout_data[301]$_DFFE_PP_/D
    hold/func/FF     +0.008745 ns  u_issue_ctrl.q_sin_mask[29]$_DFFE_PP_/QN to u_issue_ctrl.q_alu_imm[51]$_DFFE_PP_/SI
    setup/shift/SS    0 ns         scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D
    drop/VDD         0.85857 % (at most 1.9), 6.01 mV at clkbuf_leaf_138_clk
    drop/VSS         0.74229 % (at most 1.9), 5.2 mV at clkbuf_leaf_69_clk
    power total      165.9 mW on the run test=workload, mode func, corner TT

The zero setup slack in shift is the entry latch's time borrowing at its D
pin, as in earlier runs. The run wrote its 20 figures to runs/signoff.csv.
make ir-total sums the cluster's drop of S-C5 and the top's of S-V10 to
1.070% at peak, within 2.4% (3% at 1.25 times peak).

5. The project's own checks on V32
==================================

Run on R22 and V32 after the layout (make xcheck-final bist-sim-final
scan-sim slvt-share cell-total clock-tree flat-timing ir-total, and
scripts/check_floorplan.py on V32's placement):

=======================  ========================================================  ======
Check                    Result                                                    Verdict
=======================  ========================================================  ======
Unknown outputs          XCHECK PASS: 2000 idle cycles, RTL and final netlist      pass
Memory BIST              BIST PASS: 56 macros in 5467 cycles                       pass
Scan shift               11 cluster chains (569 cycles), 65 top chains (592)       pass
SLVT share               cluster 7.20%, top 5.60%, at most 25%                     pass
Placed cells             257,663 against 133,000 (+93.7%)                          miss
Clock tree               clk skew 62.0 ps (55.5), insertion 650.9 ps (300);        miss
                         tck insertion 332.6 ps (300); cluster 39.1 and 259.3 ps
Flat timing              setup +34.98 ps at SS, hold +5.34 ps at FF, every mode    pass
IR total                 1.070% at peak against 2.4%                               pass
Floorplan and chains     21 chains of 559 to 560, 44 cluster chains, outline,      pass
                         channels, bumps
=======================  ========================================================  ======
