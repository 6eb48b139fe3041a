..
   ============================================================================
   signoff-fourth.rst : sign-off runs at eight MAC lanes
   ============================================================================

===============================
Sign-off runs at eight lanes
===============================

1. Runs
=======

The sign-off command (signoff 1.6d) ran on the layouts of the eight-lane RTL
(runs/mac-lanes.rst), in all four modes at SS, TT and FF. Each run is listed
below with the database that it judged. A partial run (--only) is no
sign-off.

=========  =======  ===============================  =============================  ==========================
Run        Level    Database                         Command                        Verdict
=========  =======  ===============================  =============================  ==========================
S-C6       cluster  R26 (commit 8391fe5)             signoff run, -j 8, --record    stopped after slack FAIL
S-C7       cluster  R27 (commit 300d15d)             signoff run, -j 8, --record    SIGNOFF PASS, see 3
S-V11      vexec    V39 on R27 (commit 300d15d)      signoff run, -j 8, --record    stopped for V40
S-V12      vexec    V40 on R27 (commit 6ed3094)      signoff run, -j 8, --record    SIGNOFF PASS, see 4
=========  =======  ===============================  =============================  ==========================

Two earlier whole runs of the cluster on R24 (commit feb881f, before the
holding registers followed the lane count) were made from a second checkout:
the first found no lock to compare and was stopped, and the second gave
SIGNOFF FAIL on the mutant share (83.3% against 85%, one survivor in a
holding register that the next commits removed) and on the record of
figures, which the lane change had moved. A mutant run alone (--only
mutants) on commit 8391fe5 then passed.

2. The cluster on R26 (S-C6)
============================

S-C6 found four endpoints short of setup by up to 0.4 ps at SS in func,
capture and bist, on north input paths that the flow had left at +0.3 ps.

::

    FAIL  slack        69 of 72 items passed, 922 s
            fail setup/func/SS: -0.000375 ns (at least 0), op_mac_mask[2] to d_bundle[61]$_DFF_P_/D;
            4 of 12441 endpoints miss, by 0.000723 ns in all

Each such path runs from the port through its input buffer and two hold
buffers (BUFx4, RVT) to a bundle register that the tree clocks about 40 ps
before the mean. The ECO's repair took back every move there as worth less
than its area. The ECO now moves hold buffers on paths under its setup
margin to the next faster threshold voltage while the endpoint keeps its
hold margin at FF (commit 300d15d). R27 is R26's routing through that ECO:
128 buffers moved, and the flow's setup rose from +0.3 to +4.9 ps with hold
at +5.7 ps. S-C6 was stopped once R27 existed.

3. The cluster on R27 (S-C7)
============================

S-C7 ran whole on R27 in 42 minutes at 8 cores and gave SIGNOFF PASS. Its
check lines and main figures are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  macros       7 of 7 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  crossings    6 of 6 items passed, 578 s
    PASS  coverage     3 of 3 items passed, 596 s
    PASS  bench        14 of 14 items passed, 880 s
    PASS  rtl          6 of 6 items passed, 1097 s
    PASS  parasitics   3 of 3 items passed, 1291 s
    PASS  electrical   25 of 25 items passed, 1292 s
    PASS  slack        72 of 72 items passed, 1295 s
    PASS  corners      17 of 17 items passed, 1295 s
    PASS  power        3 of 3 items passed, 1564 s
    PASS  gatesim      22 of 22 items passed, 1569 s
    PASS  routing      6 of 6 items passed, 1640 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 1720 s
    PASS  mutants      2 of 2 items passed, 1834 s
    PASS  exceptions   3 of 3 items passed, 2498 s
    PASS  constrained  33 of 33 items passed, 2498 s
    PASS  clocks       20 of 20 items passed, 2498 s
    PASS  sdc          42 of 42 items passed, 2500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

::

    setup/func/SS    +0.004537 ns  op_alu_src_a[1] to d_source[17]$_DFF_P_/D
    hold/func/FF     +0.00639 ns   op_alu_imm[10] to d_bundle[39]$_DFF_P_/D
    drop             0.304 % (2.13 mV), against the cluster's 0.5% share
    power total      32.73 mW on the run test=workload, mode func, corner TT
    coverage         100% of lines and branches
    mutants          93.3% (28 of 30), 90.0% in control logic

The run wrote its 19 figures to runs/signoff.csv. The mutant survivors and
what is known of them stand in the testbench notes (tb/README.rst).

4. The top on V40 (S-V12)
=========================

S-V11 was stopped eight minutes in, when V39's netlist turned out to have
been synthesized against R26's slow view rather than R27's (run table,
V40). S-V12 ran whole on V40, after S-C7, in 98 minutes at 8 cores, while
a CI dry run shared the machine for its last 40 minutes. It gave SIGNOFF
PASS in all four modes, with the throughput goal met (32 lane MACs a cycle
against 31) and the levels check reading S-C7's pass on the same GDS and
RTL. Its check lines and main figures are given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 72 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  placement    4 of 4 items passed, 197 s
    PASS  grid         7 of 7 items passed, 273 s
    PASS  crossings    13 of 13 items passed, 286 s
    PASS  coverage     5 of 5 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  rtl          6 of 6 items passed, 864 s
    PASS  macros       11 of 11 items passed, 917 s
    PASS  gatesim      22 of 22 items passed, 936 s
    PASS  lvs          7 of 7 items passed, 1246 s
    PASS  parasitics   3 of 3 items passed, 1275 s
    PASS  electrical   25 of 25 items passed, 1277 s
    PASS  slack        90 of 90 items passed, 1283 s
    PASS  corners      17 of 17 items passed, 1285 s
    PASS  power        5 of 5 items passed, 1387 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  routing      6 of 6 items passed, 2643 s
    PASS  drc          3 of 3 items passed, 4415 s
    PASS  mutants      2 of 2 items passed, 4484 s
    PASS  exceptions   3 of 3 items passed, 5875 s
    PASS  clocks       44 of 44 items passed, 5877 s
    PASS  constrained  33 of 33 items passed, 5877 s
    PASS  sdc          44 of 44 items passed, 5883 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

    setup/func/SS    +0.070486 ns  sout_ready to u_out_staging.sout_data[115]$_DFFE_PP_/D
    hold/func/FF     +0.007816 ns  ring_in_addr[2] to u_ring_node.ring_out_addr[2]$_DFFE_PP_/D
    setup/shift/SS    0 ns         scan_in[0] to scan_lockup_cluster[0].u_entry.u_latch/D
    drop/VDD         0.69486 % (at most 1.9), 4.86 mV at hold23653
    drop/VSS         0.77 % (at most 1.9), 5.39 mV at clkbuf_leaf_63_clk
    power total      174.1 mW on the run test=workload, mode func, corner TT
    coverage         100% of lines, 99.8% of branches
    mutants          86.7%, 75.0% in control logic

The zero setup slack in shift is the entry latch's time borrowing at its D
pin, as in earlier runs. The run wrote its 20 figures to runs/signoff.csv.
make ir-total sums the cluster's drop of S-C7 and the top's of S-V12 to
1.074% at peak, within 2.4% (3% at 1.25 times peak). The mutant survivors
stand in the testbench notes.

5. The project's own checks on R27 and V40
==========================================

Run on R27 and V40 after the layout (make slvt-share cell-total clock-tree
flat-timing scan-sim bist-sim-final xcheck-final ir-total, and
scripts/check_floorplan.py on both placements):

=======================  ========================================================  ======
Check                    Result                                                    Verdict
=======================  ========================================================  ======
Unknown outputs          XCHECK PASS: 2000 idle cycles on the final netlists       pass
Memory BIST              BIST PASS: 56 macros in 5467 cycles                       pass
Scan shift               11 cluster chains (547 cycles), 65 top chains (567)       pass
SLVT share               cluster 7.14%, top 5.73%, at most 25%                     pass
Placed cells             254,658 against 133,000 (+91.5%)                          miss
Clock tree               clk skew 44.8 ps (55.5), insertion 641.3 ps (300);        miss
                         tck 284.4 ps, ring_clk 116.9 ps; cluster 28.8 and
                         261.9 ps
Flat timing              setup +12.68 ps at SS, hold +7.95 ps at FF, every mode    pass
IR total                 1.074% at peak against 2.4%                               pass
Floorplan and chains     cluster 53.9%, 11 chains of 514 to 515; top 21 of 534     pass
                         to 535, 44 cluster chains, outline 1.200, channels
                         5.96 um, bumps
=======================  ========================================================  ======

The two misses stand in signoff/pending with their figures and causes.
