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
S-V2       vexec    V22 on R22 (commit c7eebcd)       signoff run, -j 8, --record    running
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

S-V2 ran on V22, the top laid out on R22's views. Its results are added here
when it ends.

4. Own checks on R22 and V22
============================

The project's own scripts ran on the final netlists and databases of R22
and V22. Their results are listed below.

=======================  ========================================  ==========================
Check                    Result                                    Target
=======================  ========================================  ==========================
make scan-sim            pass: 11 cluster chains, 65 top chains    every chain shifts
make bist-sim-final      pass: 56 macros in 5,467 cycles           under 50,000 cycles
make xcheck-final        pass: 2,000 idle cycles                   no unknown control output
make slvt-share          cluster 7.20%, top 5.20%                  at most 25%
make cell-total          257,466 placed cells                      about 133,000 (fails)
make clock-tree          cluster 39.1 ps skew, 259.3 ps insertion  55.5 ps, 300 ps
make clock-tree          top clk 110.4 ps skew, 637.9 ps           55.5 ps, 300 ps (fails)
make flat-timing         setup +15.0 ps (func), 0.0 ps (shift)     not negative
make flat-timing         hold -5.7 ps at FF, every mode            not negative (fails)
floorplan and scan       pass at both levels                       make layout-check
=======================  ========================================  ==========================

The top's clock tree balances each cluster pin against the longest clock
path of the cluster's timing view, which the macro clock buffers set (about
293 ps at SS), while the cluster's registers average 241.5 ps. The top's
registers therefore arrive about 55 ps after the clusters' (596 to 638 ps
against 527 to 601 ps), which the clock tree check reads as 110.4 ps of
skew. The same offset gives the flat hold miss on the op ports, because the
flat run takes the port budgets from the mean arrival over all registers.
A delay at each cluster's clock pin after the tree, or macro clock buffers
fed one level earlier inside the cluster, would close most of it; neither
was tried in these runs.
