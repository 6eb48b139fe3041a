..
   ============================================================================
   signoff-fifth.rst : clean rebuild and the top with fewer hold cells
   ============================================================================

================================================
Clean rebuild, and the top with fewer hold cells
================================================

1. Runs
=======

The sign-off command (signoff 1.6d) ran first within a whole make signoff
from a fresh clone of commit f358ac5, with build/ empty, and then on the top
of commit 1930640 (runs/vexec-hold-repair.rst). Each run is listed below
with the database that it judged. A partial run (--only) is no sign-off.

=========  =======  ===============================  =============================  ==========================
Run        Level    Database                         Command                        Verdict
=========  =======  ===============================  =============================  ==========================
S-C8       cluster  R27 rebuilt (commit f358ac5)     make signoff THREADS=8         SIGNOFF PASS, see 2
S-V13      vexec    V40 rebuilt (commit f358ac5)     make signoff THREADS=8         SIGNOFF PASS, see 2
S-V14      vexec    V45 (commit 1930640) on R27      --only, -j 4                   SIGNOFF PARTIAL, 13 passed
S-V15      vexec    V45 (commit 1930640) on R27      signoff run, -j 8, --record    SIGNOFF PASS, see 4
=========  =======  ===============================  =============================  ==========================

2. Clean rebuild (S-C8, S-V13)
==============================

make signoff ran in a new clone of commit f358ac5 with build/ linked to an
empty folder, at eight threads (the layout scripts pin their own thread
count at four). It synthesized and laid out the cluster in eight minutes,
and the netlist, the routed DEF, the GDS and the three timing views came
out byte for byte those of R27. S-C8 then gave SIGNOFF PASS with the
figures of S-C7 (setup +4.5 ps, hold +6.4 ps, drop 0.30%, 32.73 mW), and
its record check compared them with runs/signoff.csv.

The top followed in the same make call: its synthesis against the rebuilt
slow view gave V40's netlist, and its floorplan, placement and tree stages
came out byte for byte V40's (1_floorplan.def, 2_place.def and 3_cts.def
compared with V40's copies kept beside V41). Its routed figures are V40's
(setup +68.4 ps, hold +8.0 ps, 564,200 instances with fill). S-V13 gave
SIGNOFF PASS, and its record check found its figures within 2% of those in
runs/signoff.csv, which S-V12 had written (22 items):

::

    PASS  drc          3 of 3 items passed, 4584 s
    PASS  mutants      2 of 2 items passed, 4722 s
    PASS  exceptions   3 of 3 items passed, 5797 s
    PASS  clocks       44 of 44 items passed, 5798 s
    PASS  constrained  33 of 33 items passed, 5799 s
    PASS  sdc          44 of 44 items passed, 5810 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vexec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    setup/func/SS      0.070486 ns (at least 0), sout_ready to u_out_staging.sout_data[115]$_DFFE_PP_/D
    hold/func/FF       0.007816 ns (at least 0), ring_in_addr[2] to u_ring_node.ring_out_addr[2]$_DFFE_PP_/D
    drop/VSS           0.77 % (at most 1.9), 5.39 mV at clkbuf_leaf_63_clk (3.456, 17.28)
    total              174.1 mW on the run test=workload, mode func, corner TT

make then ran the own checks (make -k own-checks). They gave the results of
R27 and V40 in runs/signoff-fourth.rst: XCHECK PASS on the final netlists,
BIST PASS in 5,467 cycles, SCAN PASS through 11 and 65 chains, SLVT 7.14%
and 5.73%, IR total 1.074%, flat timing +12.68 ps at SS and +7.95 ps at FF,
and the two known misses, placed cells (254,658) and clk insertion
(641.3 ps). make signoff therefore ended with an error, as it must while
signoff/pending is not empty. The whole run took 2 hours 48 minutes, from
05:32 to 08:20, while the trials of runs/vexec-hold-repair.rst and a CI dry
run shared the machine.

3. The top on V45, partial (S-V14)
==================================

S-V14 judged V45 from the trial checkout, before the whole run, on the
checks that the change of hold repair and the HB cells could touch: every
timing check, the layout checks, DRC and LVS. It passed all 13, with DRC
on the kit's deck over the HB cells' layouts (313,895 markers in the 17
rules that stock blocks break too, against 314,245 in S-V13).

::

    PASS  lvs          7 of 7 items passed, 1051 s
    PASS  electrical   25 of 25 items passed, 2042 s
    PASS  routing      6 of 6 items passed, 2043 s
    PASS  slack        90 of 90 items passed, 2050 s
    PASS  clocks       44 of 44 items passed, 6762 s
    PASS  drc          3 of 3 items passed, 7462 s

    setup/func/SS      0.13574 ns (at least 0), u_issue_ctrl.q_pending[2]$_DFF_PP0_/QN to u_issue_ctrl.cb_ok$_DFF_PP0_/D
    hold/func/FF       0.006889 ns (at least 0), sin_data[54] to u_stream_buffer.in_data[54]$_DFF_P_/D
    setup/shift/SS     0 ns (at least 0), scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D

Setup rose from +70.5 to +135.7 ps, and hold fell from +7.8 to +6.9 ps, now
on a west stream input, whose budget counts from the mean clock arrival.

4. The top on V45 (S-V15)
=========================

S-V15 ran whole on V45 in the working checkout, after S-V13, in 91 minutes at
8 cores, with S-V14's DRC sharing the machine for its first minutes. It read
S-C7's pass on R27, whose GDS and RTL the clean rebuild had reproduced, and
gave SIGNOFF PASS in all four modes:

::

    PASS  gatesim      22 of 22 items passed, 1006 s
    PASS  lvs          7 of 7 items passed, 1275 s
    PASS  power        5 of 5 items passed, 1312 s
    PASS  electrical   25 of 25 items passed, 1334 s
    PASS  slack        90 of 90 items passed, 1341 s
    PASS  ir           2 of 2 items passed, 1805 s
    PASS  routing      6 of 6 items passed, 2339 s
    PASS  drc          3 of 3 items passed, 4097 s
    PASS  mutants      2 of 2 items passed, 4205 s
    PASS  clocks       44 of 44 items passed, 5478 s
    PASS  sdc          44 of 44 items passed, 5482 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS      0.13574 ns (at least 0), u_issue_ctrl.q_pending[2]$_DFF_PP0_/QN to u_issue_ctrl.cb_ok$_DFF_PP0_/D
    hold/func/FF       0.006889 ns (at least 0), sin_data[54] to u_stream_buffer.in_data[54]$_DFF_P_/D
    setup/shift/SS     0 ns (at least 0), scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D
    drop/VDD           0.66871 % (at most 1.9), 4.68 mV at u_stream_buffer_g_macro_6__u_sram_u_macro_clock_buffer
    drop/VSS           0.72843 % (at most 1.9), 5.1 mV at clkbuf_leaf_63_clk
    total              171.1 mW on the run test=workload, mode func, corner TT
    lines              100 % (at least 90), 1667 of 1667 covered
    branches           99.826 % (at least 90), 574 of 575 covered
    all                86.667 % (at least 85), 26 of 30 caught
    control            75 % (at least 70), 15 of 20 caught

Against S-V12 on V40, the top's cell area fell from 10,071.9 to 9,317.7 um2,
its power on the workload from 174.1 to 171.1 mW and its wire from 669,555 to
653,055 um. The bench, coverage and mutant figures are unchanged, because the
RTL and the bench are.

5. The project's own checks on R27 and V45
==========================================

Run on R27 and V45 in the working checkout (make xcheck-final bist-sim-final
scan-sim flat-timing slvt-share cell-total clock-tree, and make ir-total
after S-V15). The floorplan and chain checks were not run again, because
V45's placement is byte for byte V40's.

=======================  ========================================================  ======
Check                    Result                                                    Verdict
=======================  ========================================================  ======
Unknown outputs          XCHECK PASS: 2000 idle cycles on the final netlists       pass
Memory BIST              BIST PASS: 56 macros in 5467 cycles                       pass
Scan shift               11 cluster chains (547 cycles), 65 top chains (567)       pass
SLVT share               cluster 7.14%, top 6.36%, at most 25%                     pass
Placed cells             246,748 against 133,000 (+85.5%)                          miss
Clock tree               clk skew 44.6 ps (55.5), insertion 637.7 ps (300);        miss
                         tck 285.1 ps, ring_clk 117.1 ps; cluster 28.8 and
                         261.9 ps
Flat timing              setup +12.68 ps at SS, hold +7.43 ps at FF, every mode    pass
IR total                 1.033% at peak against 2.4%                               pass
=======================  ========================================================  ======

The two misses stand in signoff/pending with their figures and causes. The
placed-cell total cannot come near 133,000 by layout alone: the two
syntheses already give 191,665 cells, and the plan's 29,000 and 17,000 were
for smaller units than the RTL holds.

6. Notes
========

The sign-off command's notes on writing a block's timing views now warn
that a fast view written with several corners loaded gets the slow
clock-to-output. The cluster's views are written one corner a run
(flow/layout.mk), and R27's fast view gives 169.9 ps where the slow one
gives 298.3 ps on the same arc, so the top's hold reads the fast delays.

Not run: a whole make signoff at commit 1930640 or later, so V45 has been
built by make from the floorplan and signed off, but not inside one clean
rebuild of both levels. The hand-off views were written again by make
handoff from R27 and V45.
