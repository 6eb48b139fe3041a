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
