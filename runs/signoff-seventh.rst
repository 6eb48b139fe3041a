..
   ============================================================================
   signoff-seventh.rst : the top's clock feed, R30 and V48
   ============================================================================

======================================
The top's clock feed, R30 and V48
======================================

1. Runs
=======

Commit cb43ed5 feeds the cluster clock pins apart from the top's tree
(vexec-clock-depth.rst, section 3). make rebuilt R30 byte for byte with the
new scripts, and the top as V48, in a clone of that commit whose build
folder was a copy of the clean rebuild of commit b1d416f
(signoff-sixth.rst, section 7). The sign-off command (signoff 1.6d) judged
V48 whole with --record. The bench changes of the same day were judged by
partial runs on the layouts of that clean rebuild, and a last whole make
signoff from a fresh clone of commit 4e48f29 judged both levels with every
change of the day up to then. The top's ECO then took out the hold cells
that the extracted wires do not need (V50), and S-V24 judged V50 whole with
--record. Each run is listed below with the database that
it judged. A partial run (--only) is no sign-off.

=========  =======  ===============================  =============================  ==========================
Run        Level    Database                         Command                        Verdict
=========  =======  ===============================  =============================  ==========================
S-V20      vexec    V48 (commit cb43ed5) on R30      signoff run, -j 8, --record    SIGNOFF PASS, see 2
S-C13      cluster  R30, bench of commit b49e821     --only bench checks, -j 4      SIGNOFF PARTIAL, 6 passed, see 4
S-V21      vexec    V47, bench of commit b49e821     --only bench checks, -j 4      SIGNOFF PARTIAL, 6 passed, see 4
S-C14      cluster  R30, bench of commit e701ecd     --only bench checks, -j 4      SIGNOFF PARTIAL, 6 passed, see 4
S-V22      vexec    V47, bench of commit e701ecd     --only bench checks, -j 4      SIGNOFF PARTIAL, 6 passed, see 4
S-C15      cluster  R30 (commit 4e48f29)             make signoff THREADS=8         SIGNOFF PASS, see 5
S-V23      vexec    V48 (commit 4e48f29) on R30      make signoff THREADS=8         SIGNOFF PASS, see 5
S-V24      vexec    V50 (commit 3fe50d2) on R30      signoff run, -j 8, --record    SIGNOFF PASS, see 6
=========  =======  ===============================  =============================  ==========================

R30's 5_eco.def, SPEF, GDS, LEF, clock tree report and three timing views
came out with the sha256 sums of the clean rebuild, so S-C12's pass on R30
stands for it, and S-V20's levels check read that pass.

2. The top on V48 (S-V20)
=========================

S-V20 ran whole on V48 in 52 minutes at eight cores, while the bench work
and a synthesis of the lane check shared the machine. It gave SIGNOFF PASS
in all four modes and wrote its 20 figures to runs/signoff.csv:

::

    PASS  drc          3 of 3 items passed, 2688 s
    PASS  mutants      2 of 2 items passed, 2844 s
    PASS  exceptions   3 of 3 items passed, 3126 s
    PASS  clocks       44 of 44 items passed, 3127 s
    PASS  sdc          44 of 44 items passed, 3132 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS      0.10604 ns (at least 0), sout_ready to u_out_staging.credits[3]$_DFFE_PP1P_/D
    hold/func/FF       0.008587 ns (at least 0), ring_in_addr[1] to u_ring_node.ring_out_addr[1]$_DFFE_PP_/D
    setup/shift/SS     0 ns (at least 0), scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D
    drop/VDD           0.74171 % (at most 1.9), 5.19 mV at _45884_ (4.131, 162.27)
    total              170.6 mW on the run test=workload, mode func, corner TT
    all                90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
    control            80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The table below sets S-V20 against S-V17 on V47. The clock latency and
port register skew are the clocks check's figures, which S-V17 did not
print; S-V19 judged the same V47.

=======================  ===================  ===================
Figure                   S-V17 (V47)          S-V20 (V48)
=======================  ===================  ===================
Setup, func, SS          +90.0 ps             +106.0 ps
Hold, func, FF           +5.5 ps              +8.6 ps
Worst hold path          u_cluster1 to the    ring_in_addr[1] to
                         output staging       the ring node
Static drop, VDD         0.72%                0.74%
Power, test=workload     170.7 mW             170.6 mW
Clock latency, SS        607.1 ps (S-V19)     361.9 ps
Port register skew, SS   42.2 ps (S-V19)      18.1 ps
Mutants, all, control    26, 15 of 30, 20     27, 16 of 30, 20
=======================  ===================  ===================

Hold from the clusters' outputs into the output staging, the worst path of
V46 and V47, no longer binds, because the clusters' registers and the top's
now stand about 380 ps deep at SS instead of about 630. The mutant figures
of S-V20 are those of the bench of commit cb43ed5, the same bench that
S-V18 judged (27 and 16), and its survivors are those of tb/README.rst,
section 5. The shift figure of 0 ps is the lockup latch's time borrowing,
as in every earlier run.

3. The project's own checks on R30 and V48
==========================================

Run in the clone of commit cb43ed5 (make clock-tree cell-total slvt-share
layout-check, make xcheck-final bist-sim-final scan-sim flat-timing at two
threads, and make ir-total after S-V20):

=======================  ========================================================  ======
Check                    Result                                                    Verdict
=======================  ========================================================  ======
Unknown outputs          XCHECK PASS: 2000 idle cycles on the final netlists       pass
Memory BIST              BIST PASS: 56 macros in 5467 cycles                       pass
Scan shift               11 cluster chains (547 cycles), 65 top chains (567)       pass
Floorplan and chains     cluster 11 chains of 514 to 515, utilization 0.539;       pass
                         top 21 of 534 to 535, 2 domain and 44 cluster lockup
                         latches, channels 5.96 um, outline 1.200
SLVT share               cluster 7.13%, top 6.38%                                  pass
Flat timing              +14.50 ps setup (func, capture, bist), +7.65 ps hold      pass
IR drop, both levels     1.028% at peak, within 2.4%                               pass
Clock tree               clk skew 46.7 ps (55.5), insertion 402.7 ps (300);        miss
                         ring_clk 90.7 ps, tck 253.9 ps
Placed cells             242,573 (4 x 44,836 + 63,229) against 133,000             miss
=======================  ========================================================  ======

The top's SLVT share rose from 3.81% to 6.38%, and the cause was not looked
into. The two misses stand in signoff/pending. The insertion
delay fell from 644.6 ps, and the top lost 1,523 placed cells, most of them
hold cells (8,020 against 9,699).

The hold cells of V48 were traced from each cell to the pin that its chain
ends on, in the final database. Of the 6,435 pins, 4,015 are scan inputs
(SI), 3,402 of them in the output staging and 414 in the stream buffer,
1,212 are flop data inputs (206 in the output staging), 1,058 are inputs of
logic gates, 144 are cluster input pins and 6 are macro pins. The output staging has 4,624
flops behind one clock gate for each entry, and nearly every one of its
scan inputs has a delay cell. Why those shift paths miss hold by so much
more than the cluster's was not worked out, and a chain order that keeps
each gate's flops together was not tried.

4. Bench changes (S-C13, S-V21, S-C14, S-V22)
=============================================

Commits fbac54c to e701ecd change the bench alone (vexec Top-Level
Testbench, section 5). The copies run adds a copy held in Q behind copies to
its cluster, which must take wait 2, first behind three copies and then, in
e701ecd, behind two that their bank made wait, for every sender. The fault
run puts the macro models' coupling fault into the macros of a mask, and a
BIST must set exactly their fail bits. The ring master's failure lines give
their cycle. No RTL of the design and no layout changed. The partial runs
took lock, design, bench, coverage, mutants and gatesim from a checkout of
commit b49e821 (S-C13, S-V21) and of commit e701ecd (S-C14, S-V22), whose
build folder linked to the netlists and layouts of the clean rebuild of
commit b1d416f (R30 and V47), one after the other on a shared machine. The
figures of the runs are listed below beside those of that clean rebuild.

=========  ==================  ==================  ===========  ============
Run        Lines, branches     Mutants, all        Control      Gate-level
=========  ==================  ==================  ===========  ============
S-C12      100%, 100%          30 of 30            19 of 20     24 items
S-C13      100%, 100%          30 of 30            19 of 20     24 items
S-C14      100%, 100%          30 of 30            19 of 20     24 items
S-V19      100%, 99.8%         27 of 30            16 of 20     24 items
S-V21      100%, 99.8%         28 of 30            16 of 20     24 items
S-V22      100%, 99.8%         28 of 30            16 of 20     24 items
=========  ==================  ==================  ===========  ============

S-V21 and S-V22 took 18 minutes each. Both caught the survivor at
issue_check.sv line 78 in ``test=copies`` and left six: vexec.sv line 114,
cluster_mac_final.sv line 101 (bit 6 of the constant), issue_ctrl.sv line
558, ring_node.sv line 121, cluster.sv line 470 and op_input.sv line 140.
The bench notes give for each why no test from the specification catches
it. S-C13 and S-C14 took 12 and 11 minutes and left the one survivor at
march_engine.sv line 93, which inverts a row bit only while the engine is
idle. The fault run, with its mask, passed on the synthesized and the final
netlists at both levels. Their gate-level check ran on V47's final netlist,
because the bench was judged before V48 was adopted.

5. Clean rebuild of commit 4e48f29 (S-C15, S-V23)
=================================================

make signoff ran in a fresh clone of commit 4e48f29, which holds the clock
feed, the lane check in the MAC, the bench changes of section 4 and the
lint change, with build/ linked to an empty folder, at eight threads, while
a CI dry run of the same commit shared the machine for its first 28
minutes. It rebuilt R30 and V48 byte for byte (5_eco.def, cluster.gds and
the cluster's timing views, 6_eco.def and final.gds of the top), and gave
SIGNOFF PASS at both levels in 88 minutes, from 18:55 to 20:23. The top's
record check compared its figures with those that S-V20 wrote:

::

    PASS  mutants      2 of 2 items passed, 1300 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 2762 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vexec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs are listed below.

=======================  ===================  ===================
Figure                   S-C15 (R30)          S-V23 (V48)
=======================  ===================  ===================
Setup, func, SS          +5.8 ps              +106.0 ps
Hold, func, FF           +5.9 ps              +8.6 ps
Static drop              0.29% (VSS)          0.74% (VDD)
Power, test=workload     32.6 mW              170.6 mW
Mutants, all             29 of 30             28 of 30
Mutants, control         19 of 20             16 of 20
Lines, branches          100%, 100%           100%, 99.8%
=======================  ===================  ===================

The lane check moved the lines of cluster_mac.sv, so the cluster's draw
differs from S-C14's. S-C15 left two survivors, cluster_operand.sv line 210
and march_engine.sv line 93, and S-V23 the six of section 4. The bench
notes give the reason for each. make then ran the own checks, with the
results of section 3 (XCHECK, BIST in 5,467 cycles, 65 chains shifted,
SLVT 7.13% and 6.38%, flat timing +14.50 and +7.65 ps, IR 1.028%) and the
same two misses, so make signoff ended with an error, as it must while
signoff/pending is not empty. The CI dry run (.ci/run with an empty HOME)
passed in 28 minutes.

6. The top on V50 (S-V24)
=========================

Commit 3fe50d2 lets the top's ECO take out hold cells that the extracted
wires do not need (vexec-hold-repair.rst, section 6). make rebuilt R30 and
V48's stages up to the balance pass byte for byte in a clone of that commit
whose build folder was a copy of the clean rebuild of section 5, and laid
out the ECO again as V50, with 6,043 hold cells against 8,020 and 61,252
placed cells at the top against 63,229. S-V24 ran whole on V50 in 35
minutes at eight cores, read S-C15's pass on R30, gave SIGNOFF PASS in all
four modes and wrote its figures to runs/signoff.csv:

::

    PASS  drc          3 of 3 items passed, 1669 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  clocks       44 of 44 items passed, 2059 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS      0.10663 ns (at least 0), sout_ready to u_out_staging.credits[3]$_DFFE_PP1P_/D
    hold/func/FF       0.007119 ns (at least 0), u_issue_ctrl.q_copy_reads_is[15]$_DFFE_PP_/QN to u_issue_ctrl.n_sin_dst[2]$_DFFE_PP_/SI
    drop/VDD           0.74071 % (at most 1.9), 5.18 mV at _45884_ (4.131, 162.27)
    total              170.5 mW on the run test=workload, mode func, corner TT
    all                93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
    control            80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Against S-V23 on V48, setup in func is +106.6 ps against +106.0 ps, and
hold at FF +7.1 ps against +8.6 ps, now on a scan input in the issue
control. The own checks on R30 and V50, run in the same clone, gave:

=======================  ========================================================  ======
Check                    Result                                                    Verdict
=======================  ========================================================  ======
Unknown outputs          XCHECK PASS: 2000 idle cycles on the final netlists       pass
Memory BIST              BIST PASS: 56 macros in 5467 cycles                       pass
Scan shift               11 cluster chains (547 cycles), 65 top chains (567)       pass
Floorplan and chains     make layout-check: 0 checks failed at either level        pass
SLVT share               cluster 7.13%, top 6.59%                                  pass
Flat timing              +14.50 ps setup (func, capture, bist), +7.17 ps hold      pass
IR drop, both levels     1.027% at peak, within 2.4%                               pass
Clock tree               clk skew 46.7 ps (55.5), insertion 402.7 ps (300);        miss
                         ring_clk 90.7 ps, tck 253.9 ps
Placed cells             240,596 (4 x 44,836 + 61,252) against 133,000             miss
=======================  ========================================================  ======

V50 has not been rebuilt by a whole make signoff from a fresh clone. Its
stages up to the balance pass equal those of S-V23's clean rebuild, and its
ECO was made by make from them.
