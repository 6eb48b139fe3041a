..
   ============================================================================
   signoff-sixth.rst : clean rebuild on a new machine, R30 and V47
   ============================================================================

===========================================
Clean rebuild on a new machine, R30 and V47
===========================================

1. Runs
=======

The build folder of the earlier runs was lost with its machine, so every
result below was rebuilt from the repository. The sign-off command (signoff
1.6d) first judged R30 alone, then both levels within a whole make signoff
from a fresh clone of commit 1cbed49, and then the top again after the ECO
change of commit 1b18cdc. The bench changes that followed were judged by
partial runs, and a last whole make signoff of commit b1d416f judged both
levels with them. Each run is listed below with the database that it judged. A
partial run (--only) is no sign-off.

=========  =======  ===============================  =============================  ==========================
Run        Level    Database                         Command                        Verdict
=========  =======  ===============================  =============================  ==========================
S-C9       cluster  R30 (trial of commit 1cbed49)    --only timing,electrical       stopped, see
                                                                                    cluster-hold-repair.rst
S-C10      cluster  R30 (commit 1cbed49)             make signoff THREADS=8         SIGNOFF PASS, see 2
S-V16      vexec    V46 (commit 1cbed49) on R30      make signoff THREADS=8         SIGNOFF FAIL (record), see 2
S-V17      vexec    V47 (commit 1b18cdc) on R30      signoff run, -j 8, --record    SIGNOFF PASS, see 4
S-C11      cluster  R30, bench of commit 932da7f     --only bench checks, -j 4      SIGNOFF PARTIAL, 6 passed, see 5
S-V18      vexec    V47, bench of commit 932da7f     --only bench checks, -j 4      SIGNOFF PARTIAL, 6 passed, see 5
S-C12      cluster  R30 (commit b1d416f)             make signoff THREADS=8         SIGNOFF PASS, see 7
S-V19      vexec    V47 (commit b1d416f) on R30      make signoff THREADS=8         SIGNOFF PASS, see 7
=========  =======  ===============================  =============================  ==========================

2. Clean rebuild (S-C10, S-V16)
===============================

make signoff ran in a new clone of commit 1cbed49 with build/ linked to an
empty folder, at eight threads (the layout scripts pin their own thread
count at four). The cluster's synthesis gave 37,445 cells and 5,660 flops,
and its layout came out byte for byte the trial R30 of
runs/cluster-hold-repair.rst (5_eco.def and the timing views). S-C10 gave
SIGNOFF PASS in 26 minutes, and its record check found its figures within
2% of runs/signoff.csv:

::

    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  power        3 of 3 items passed, 1253 s
    PASS  ir           2 of 2 items passed, 1343 s
    PASS  sdc          42 of 42 items passed, 1577 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    setup/func/SS      0.005792 ns (at least 0), op_alu_op[3] to d_bundle[58]$_DFF_P_/D
    drop/VSS           0.286 % (at most 0.5), 2 mV at _41684_ (186.381, 17.28)
    total              32.6 mW on the run test=workload, mode func, corner TT
    all                96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control            90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Hold is +5.9 ps at FF and setup +5.8 ps at SS, against +6.4 ps and
+4.5 ps for R27 in S-C7.

The top followed in the same make call: its synthesis against R30's slow
view gave 41,798 cells and 11,306 flops, and V46 reached GDS with setup
+75.7 ps and hold +8.6 ps in the flow. S-V16 passed 29 checks and failed
the record check alone, because the count of endpoints under timing
exceptions moved from 3,930 to 3,936, which the check holds exactly:

::

    PASS  mutants      2 of 2 items passed, 3025 s
    PASS  sdc          44 of 44 items passed, 3846 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 3936, recorded as 3930 (within 0.02)
    SIGNOFF FAIL vexec (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

    setup/func/SS      0.089406 ns (at least 0), sout_ready to u_out_staging.sout_data[324]$_DFFE_PP_/D
    hold/func/FF       0.004795 ns (at least 0), u_cluster1/sout_valid to u_out_staging.g_entry[5].data[232]$_SDFF_PP0_/D
    drop/VSS           0.71514 % (at most 1.9), 5.01 mV at clkbuf_leaf_59_clk (3.78, 113.4)
    total              170.7 mW on the run test=workload, mode func, corner TT

A new layout moves that count, so the run that judges it must record its
figures (--record), which make signoff does not do. make then ran the own
checks. They passed but for the two known misses and a new one: the skew of
clk read 57.9 ps against 55.5 ps (section 3). The whole make signoff took 1
hour 43 minutes, from 11:41 to 13:24, while a CI dry run and the bench work
of section 5 shared the machine.

3. Clock skew at the top (V47)
==============================

In V46 the ECO's balance pass left the clusters' registers 6.7 to 11.7 ps
behind the mean of the top's registers, because each step at a cluster's
clock pin is a whole BUFx4 of about 25 ps. The skew of clk, taken over the
top's registers and the clusters' registers through their pins, then read
57.9 ps against the 55.5 ps of 5% of the period (make clock-tree). Commit
1b18cdc lets the pass give the delay buffers next to each pin the size
(BUFx2 to BUFx5) and threshold voltage that bring the registers nearest the
mean. On V46's routed database the pass brought the four pins to within 1.2
ps of it, and after the repair pass, on extracted wires, the pins read 375.3
to 382.4 ps and the skew 52.0 ps:

==========  =======================  ============  ============  =========
Layout      Cluster pins ps          Skew ps       Insertion ps  Hold ps
==========  =======================  ============  ============  =========
V45 (R27)   366.9 to 375.8           44.6          637.7         +7.4
V46 (R30)   370.0 to 388.3           57.9          650.5         +8.6
V47 (R30)   375.3 to 382.4           52.0          644.6         +8.6
==========  =======================  ============  ============  =========

make rebuilt the top on commit 1b18cdc as V47, with V46's floorplan,
placement, tree and routing (their figures unchanged) and a new ECO. V47
has 64,752 placed cells against V46's 64,704.

4. The top on V47 (S-V17)
=========================

S-V17 ran whole on V47 in the clean checkout, with --record, in 64 minutes
at eight cores, while the partial runs of section 5 and a CI dry run shared
the machine. It read S-C10's pass on R30, gave SIGNOFF PASS in all four
modes, and wrote its 20 figures to runs/signoff.csv:

::

    PASS  drc          3 of 3 items passed, 2956 s
    PASS  mutants      2 of 2 items passed, 3100 s
    PASS  exceptions   3 of 3 items passed, 3832 s
    PASS  clocks       44 of 44 items passed, 3833 s
    PASS  sdc          44 of 44 items passed, 3840 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS      0.090018 ns (at least 0), sout_ready to u_out_staging.sout_data[324]$_DFFE_PP_/D
    hold/func/FF       0.005511 ns (at least 0), u_cluster1/sout_valid to u_out_staging.g_entry[3].data[248]$_SDFF_PP0_/D
    setup/shift/SS     0 ns (at least 0), scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D
    drop/VSS           0.71586 % (at most 1.9), 5.01 mV at clkbuf_leaf_59_clk (3.78, 113.4)
    total              170.7 mW on the run test=workload, mode func, corner TT
    all                86.667 % (at least 85), 26 of 30 caught
    control            75 % (at least 70), 15 of 20 caught

Against S-V15 on V45, setup in func fell from +135.7 to +90.0 ps and hold at
FF from +6.9 to +5.5 ps (+4.8 ps in V46), now on a path from a cluster's
sout_valid output into the output staging. The bench and mutant figures are
those of S-V16, because S-V17 judged the bench of commit 1b18cdc. The
cluster's rows of runs/signoff.csv still hold S-C7's figures, which S-C10
found within 2%.

5. Bench changes (S-C11, S-V18)
===============================

Commits 76251f5 to 932da7f add bench runs for the surviving mutants
(tb/README.rst, section 5): a coupling fault in the macro models, off unless
the run asks for it, with a BIST run that must set all 56 fail bits, a core
reset after a MAC, a read-back after a BIST abort in the drain, copies that
wait for the switch and a rounded read-out of even parity weight. The
specification's BIST section now says that an abort in the drain leaves the
register file as the drained bundles wrote it. No RTL of the design and no
layout changed. The sign-off command judged the new bench on R30 and V47 by
partial runs of the checks that read it (lock, design, bench, coverage,
mutants and gate-level simulation), from a checkout of commit 932da7f whose
build folder linked to the clean rebuild's netlists and layouts.

Both partial runs passed all six checks, the top's in 20 minutes and the
cluster's in 13, while S-V17 shared the machine:

=========  ==================  ==================  ===========  ============
Run        Lines, branches     Mutants, all        Control      Gate-level
=========  ==================  ==================  ===========  ============
S-C10      100%, 100%          29 of 30            18 of 20     22 items
S-C11      100%, 100%          30 of 30            19 of 20     24 items
S-V16      100%, 99.8%         26 of 30            15 of 20     22 items
S-V18      100%, 99.8%         27 of 30            16 of 20     24 items
=========  ==================  ==================  ===========  ============

The cluster's one survivor is at march_engine.sv line 93 (a row bit
inverted in the up count), and the top's seven are listed with their
status in tb/README.rst, section 5.

6. The project's own checks on R30 and V47
==========================================

Run on R30 and V47 in the clean checkout (make xcheck xcheck-final
bist-sim-final scan-sim slvt-share cell-total clock-tree flat-timing, make
layout-check, and make ir-total after S-V17).

=======================  ========================================================  ======
Check                    Result                                                    Verdict
=======================  ========================================================  ======
Unknown outputs          XCHECK PASS: 2000 idle cycles on the RTL and the final    pass
                         netlists
Memory BIST              BIST PASS: 56 macros in 5467 cycles                       pass
Scan shift               11 cluster chains (547 cycles), 65 top chains (567)       pass
Floorplan and chains     cluster 11 chains of 514 to 515, utilization 0.539;       pass
                         top 21 of 534 to 535, 2 domain and 44 cluster lockup
                         latches, outline 1.200, channels 5.96 um
SLVT share               cluster 7.13%, top 3.81%, at most 25%                     pass
Placed cells             244,096 against 133,000 (+83.5%)                          miss
Clock tree               clk skew 52.0 ps (55.5), insertion 644.6 ps (300);        miss
                         tck 259.6 ps, ring_clk 90.5 ps; cluster 29.4 and
                         262.2 ps
Flat timing              setup +14.55 ps at SS, hold +7.65 ps at FF, every mode    pass
IR total                 1.002% at peak against 2.4%                               pass
=======================  ========================================================  ======

The two misses stand in signoff/pending with their figures and causes.
runs/vexec-clock-depth.rst gives the cause of the insertion delay: the top's
tree built alone reaches its registers at 391.5 ps on average, so the 300 ps
cannot be met by balancing the clusters' feed.

7. One-piece rebuild of commit b1d416f (S-C12, S-V19)
=====================================================

make signoff ran again in a new clone of commit b1d416f, which holds the ECO
change of section 3 and the bench of section 5, with build/ linked to an
empty folder, at eight threads. The cluster's routed DEF, GDS and slow view,
and the top's synthesized netlist, final DEF and final netlist came out byte
for byte those of R30 and V47 above. S-C12 gave SIGNOFF PASS with 30 of 30
mutants caught (19 of 20 in control logic). S-V19 gave SIGNOFF PASS with
setup +90.0 ps in func and hold +5.5 ps at FF, 27 of 30 mutants caught (16
of 20 in control logic), and its record check passed against the figures
that S-V17 wrote. The own checks gave the results of section 6, with the
same two misses, so make signoff ended with an error, as it must while
signoff/pending is not empty. The whole run took 98 minutes, from 14:58 to
16:36.

8. Notes
========

V47 is the top of commit b1d416f as one make signoff builds it from a
clean checkout (section 7). The cluster's figures in runs/signoff.csv are
still S-C7's, within 2% of R30's.
