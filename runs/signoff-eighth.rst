..
   ============================================================================
   signoff-eighth.rst : clean rebuilds, SLVT clock trees and the BIST region
   ============================================================================

==========================================================
Clean rebuilds, SLVT clock trees and the BIST region
==========================================================

1. Runs
=======

Four whole ``make signoff`` runs went from a fresh clone with an empty
build folder, each at eight threads: of commit e0b0f0d (the flow of V50), of
commit 9f7c57f (clock trees of SLVT buffers and scan chains ordered by
clock gate, clock-tree-cells.rst), of commit 8a732c4 (the same with the
BIST controller held in a region), and of commit ba64c3e (each clock gate's
chain group in strips as wide as its domain's). Between the second and the third, two
partial runs (slack and electrical only) judged the top laid out again with
the region in either side strip. The sign-off command is signoff 1.6d. A
partial run (--only) is no sign-off.

=========  =======  =================================  ================================  =============================
Run        Level    Database                           Command                           Verdict
=========  =======  =================================  ================================  =============================
S-C16      cluster  R30 (commit e0b0f0d)               make signoff THREADS=8            SIGNOFF PASS, see 2
S-V25      vexec    V50 (commit e0b0f0d) on R30        make signoff THREADS=8            SIGNOFF PASS, see 2
S-C17      cluster  R33 (commit 9f7c57f)               make signoff THREADS=8            SIGNOFF PASS, see 3
S-V26      vexec    V55 (commit 9f7c57f) on R33        make signoff THREADS=8, stopped   FAIL (slack, electrical),
                                                                                         see 3
S-V27      vexec    V56 (BIST region west) on R33      --only slack,electrical, -j 4     SIGNOFF PARTIAL, 2 passed,
                                                                                         see 4
S-V28      vexec    V57 (BIST region east) on R33      --only slack,electrical, -j 4     SIGNOFF FAIL (electrical),
                                                                                         see 4
S-C18      cluster  R33 (commit 8a732c4)               make signoff THREADS=8, --record  SIGNOFF PASS, see 5
S-V29      vexec    V56 (commit 8a732c4) on R33        make signoff THREADS=8, --record  SIGNOFF PASS, see 5
S-C19      cluster  R34 (commit ba64c3e)               make signoff THREADS=8, --record  SIGNOFF PASS, see 6
S-V30      vexec    V59 (commit ba64c3e) on R34        make signoff THREADS=8, --record  SIGNOFF PASS, see 6
=========  =======  =================================  ================================  =============================

2. Clean rebuild of commit e0b0f0d (S-C16, S-V25)
=================================================

The rebuild took 61 minutes. Its cluster netlist, the top's netlist, DEF and
GDS came out with the sha256 sums of R30 and V50 as make had laid them out
before, and both levels passed, with the record check comparing 21 and 22
figures to runs/signoff.csv:

::

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vexec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    setup/func/SS      0.10663 ns (at least 0), sout_ready to u_out_staging.credits[3]$_DFFE_PP1P_/D
    hold/func/FF       0.007119 ns (at least 0), u_issue_ctrl.q_copy_reads_is[15]$_DFFE_PP_/QN to u_issue_ctrl.n_sin_dst[2]$_DFFE_PP_/SI
    drop/VDD           0.74071 % (at most 1.9), 5.18 mV at _45884_ (4.131, 162.27)
    total              170.5 mW on the run test=workload, mode func, corner TT
    all                93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)

The own checks gave the figures of R30 and V50 again: 240,596 placed
cells, insertion delay 402.7 ps, flat timing +14.50 ps setup and +7.17 ps
hold, BIST in 5,467 cycles, and every chain shifted.

3. Clean rebuild of commit 9f7c57f (S-C17, S-V26)
=================================================

Make rebuilt the cluster as R33, the same layout as trial R32 but at eight
threads, and S-C17 passed it:

::

    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    setup/func/SS      0.003465 ns (at least 0), op_alu_op[3] to d_bundle[58]$_DFF_P_/D
    hold/func/FF       0.007253 ns (at least 0), op_alu_mask[3] to d_bundle[23]$_DFF_P_/D
    drop/VSS           0.30286 % (at most 0.5), 2.12 mV at u_regfile_g_bank_2__g_macro_2__u_sram_u_macro_clock_buffer (186.246, 62.64)
    total              32.99 mW on the run test=workload, mode func, corner TT
    all                100 % (at least 85), 30 of 30 caught (3 others proved equivalent)

The top, V55, closed the flow at -42.4 ps of setup, where trial V53 at six
threads had closed at +81.7 ps. S-V26 failed its slack and electrical
checks, and was stopped after them, so its other checks have no verdict:

::

    FAIL  electrical   13 of 25 items passed, 489 s
            fail slew/func/SS: 1 pins over; worst rebuffer4615/A 0.3372 ns (at most 0.32)
    FAIL  slack        87 of 90 items passed, 493 s
            fail setup/func/SS: -0.049334 ns (at least 0), u_cluster3/bist_done to u_bist_ctrl.status_fail[24]$_DFFE_PP_/D; 9 of 24257 endpoints miss, by 0.08323 ns in all

The failing path runs from cluster 3's BIST done pin to the status
registers of the BIST controller, whose load enable ANDs the four clusters'
done pins. In V55 the placer had put the controller's state registers at
the north edge (x 123, y 294 um) and the status registers in both side
strips (status_fail[24] at x 247, y 180 um), so the done of cluster 3
(pin at y 72 um) went up to the controller and its enable came back down,
through 23 buffers and 7 gates. In V50 the controller stood in the west
strip at y 223 um. The next four paths of the report, issue control paths,
miss by 6.2 to 7.6 ps; the report lists no more of the nine. The own checks of the rebuild passed the shift simulation
through all 65 chains with the new chain order and the BIST run (5,467
cycles), and gave 233,041 placed cells; flat timing read -41.37 ps on the
same path.

4. The BIST controller in a region (S-V27, S-V28)
=================================================

Commit 8a732c4 holds the BIST controller's 72 registers in a region of
20 x 40 um against one side of the core, centered on the middle of the
cluster column (flow/vexec/floorplan.tcl), where every cluster's BIST pins
lie at most half the column away. Make laid the top out again on R33 at
eight threads with the region against the west edge (V56) and against the
east edge (V57):

===========================  ==================  ==================
Figure                       V56 (west)          V57 (east)
===========================  ==================  ==================
Flow setup, hold             +71.2, +8.2 ps      +79.6, +8.5 ps
Top placed cells             60,989              59,724
clk insertion, skew          343.9, 44.0 ps      324.6, 38.4 ps
tck insertion                222.6 ps            185.5 ps
SLVT share at the top        5.76%               10.05%
Sign-off slack               pass, +92.5 ps      pass
Sign-off electrical          pass                2 pins over the slew limit
===========================  ==================  ==================

V57 failed on ``u_cluster3/sin_data[111]`` (0.348 ns against 0.269 ns) and
one other pin, so the region stands in the west strip.

5. Clean rebuild of commit 8a732c4 (S-C18, S-V29)
=================================================

This make signoff, with SIGNOFF_FLAGS=--record, took 63 minutes.
It rebuilt R33 with the sha256 sums of the rebuild of commit 9f7c57f and V56
with those of the layout that S-V27 judged, and both levels passed and wrote
their figures to runs/signoff.csv:

::

    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS      0.092487 ns (at least 0), sout_ready to u_out_staging.sout_data[182]$_DFFE_PP_/D
    hold/func/FF       0.008134 ns (at least 0), ring_in_addr[9] to u_ring_node.ring_out_addr[9]$_DFFE_PP_/D
    setup/shift/SS     0 ns (at least 0), scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D
    drop/VDD           0.70457 % (at most 1.9), 4.93 mV at _45686_ (4.131, 269.19)
    total              172 mW on the run test=workload, mode func, corner TT
    all                93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
    control            80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The table below sets the rebuild against that of commit e0b0f0d (section 2).
Clock latency and skew are the clocks check's figures (mean arrival at the
registers at SS, and the skew it reads), insertion delay and the other
rows those of the project's own checks that the same make call ran.

===========================  ======================  ======================
Figure                       S-C16, S-V25 (R30/V50)  S-C18, S-V29 (R33/V56)
===========================  ======================  ======================
Setup, func, SS (top)        +106.6 ps               +92.5 ps
Hold, func, FF (top)         +7.1 ps                 +8.1 ps
Setup, hold (cluster)        +5.8, +5.9 ps           +3.5, +7.3 ps
Clock latency, clk, SS       361.9 ps                309.6 ps
Clock skew, clk (top)        28.6 ps                 40.9 ps
Insertion delay, clk         402.7 ps                343.9 ps
Flat timing, setup, hold     +14.50, +7.17 ps        +25.01, +8.22 ps
Placed cells                 240,596                 234,841
Wire length, cluster, top    447,510, 653,460 um     508,105, 648,345 um
Power, top, TT               170.5 mW                172.0 mW
Static drop, top, cluster    0.74%, 0.29%            0.70%, 0.30%
SLVT share, cluster, top     7.13%, 6.59%            5.15%, 5.76%
===========================  ======================  ======================

The own checks passed the four-state simulation, the BIST run through the
TAP (5,467 cycles), the shift simulation through all 65 chains, the SLVT
share, the summed drop (1.007% at peak against 2.4%) and flat timing in
every mode and corner, and failed, as listed in signoff/pending, the
placed-cell total and the insertion delay.

6. Clean rebuild of commit ba64c3e (S-C19, S-V30)
=================================================

Commit ba64c3e gives each clock gate's chain group as many strips as its
spread holds strips of the domain's width (clock-tree-cells.rst, section
6). The whole make signoff of that commit, with --record, took 63 minutes.
It built the cluster as R34, byte for byte the trial layout of the same
scripts, synthesized the top again against R34's slow view (41,846 cells)
and laid it out as V59. Both levels passed and wrote their figures to
runs/signoff.csv:

::

    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS      0.12034 ns (at least 0), sout_ready to u_out_staging.credits[3]$_DFFE_PP1P_/D
    hold/func/FF       0.008461 ns (at least 0), u_issue_ctrl.q_copy_reads_is[11]$_DFFE_PP_/QN to u_issue_ctrl.q_mac_dst[6]$_DFFE_PP_/SI
    setup/shift/SS     0 ns (at least 0), scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D
    drop/VSS           0.70729 % (at most 1.9), 4.95 mV at _46130_ (4.131, 124.2)
    total              169.1 mW on the run test=workload, mode func, corner TT
    all                93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)

    cluster:
    setup/func/SS      0.007695 ns (at least 0), op_alu_mask[4] to d_bundle[24]$_DFF_P_/D
    hold/func/FF       0.008925 ns (at least 0), op_alu_dst[2] to d_bundle[47]$_DFF_P_/D
    drop/VSS           0.28643 % (at most 0.5), 2 mV at u_regfile_g_bank_2__g_macro_1__u_sram_u_macro_clock_buffer (186.246, 40.5)

===========================  ======================  ======================
Figure                       S-C18, S-V29 (R33/V56)  S-C19, S-V30 (R34/V59)
===========================  ======================  ======================
Setup, func, SS (top)        +92.5 ps                +120.3 ps
Hold, func, FF (top)         +8.1 ps                 +8.5 ps
Setup, hold (cluster)        +3.5, +7.3 ps           +7.7, +8.9 ps
Clock latency, clk, SS       309.6 ps                314.2 ps
Clock skew, clk (top)        40.9 ps                 39.0 ps
Insertion delay, clk         343.9 ps                351.1 ps
Flat timing, setup, hold     +25.01, +8.22 ps        +16.75, +8.55 ps
Placed cells                 234,841                 234,631
Hold cells, cluster, top     940, 4,198              1,189, 4,449
Wire length, cluster, top    508,105, 648,345 um     446,774, 643,072 um
Power, top, TT               172.0 mW                169.1 mW
Static drop, top, cluster    0.70%, 0.30%            0.71%, 0.29%
SLVT share, cluster, top     5.15%, 5.76%            5.82%, 5.61%
===========================  ======================  ======================

The own checks passed the four-state simulation, the BIST run (5,467
cycles), the shift simulation through all 65 chains, the SLVT share, the
summed drop (0.994% at peak against 2.4%) and flat timing in every mode and
corner, and failed, as listed in signoff/pending, the placed-cell total and
the insertion delay. R34 and V59 are the final layouts. The insertion delay
came out 7.2 ps above V56's, because the top's tree, built again on a new
placement, reaches its registers at a mean of 330.8 ps against 325.7 ps.

