..
   ============================================================================
   signoff-ninth.rst : the four RTL mends laid out and signed off
   ============================================================================

==============================================
The four RTL mends laid out and signed off
==============================================

1. Runs
=======

Four RTL defects were mended together and the block was laid out again from
the RTL, with no ECO on the earlier layouts:

- parity is checked only on the lanes in the mask of a slot that reads the
  register (commit 12a8d72, cluster);
- a copy waits up to 4 cycles at ``MAC_LANES`` = 4, so that every bundle of
  legal fields issues there (commit dade906, top; at eight lanes every width
  and the synthesized issue control are unchanged);
- the ring node holds the write flag of an access in a register of its own,
  loaded only with a new packet and not reset, so that a ring reset cannot
  change what the core decodes while it serves the access (commit d3c6203,
  top);
- ``BIST_CTRL`` is written at the falling edge of ``tck`` in Update-DR
  (commit 424ce32, top).

Each mend came with a testbench case that fails on the earlier RTL, except
the ring case, which a zero-delay simulation cannot show and which the
crossing entry of the ring node's fields and an assertion on them stand
beside (tb/README.rst). Two whole ``make signoff`` runs went from a fresh
clone with an empty build folder at eight threads: of commit 290c019, the
merge of the four mends, and of commit 7aeb406, which adds the parity cases
that catch a mutant survivor of the first. The sign-off command is signoff
1.6d.

=========  =======  ===============================  ================================  =============================
Run        Level    Database                         Command                           Verdict
=========  =======  ===============================  ================================  =============================
S-C20      cluster  R35 (commit 290c019)             make signoff THREADS=8, --record  SIGNOFF PASS, see 2
S-V31      vexec    V60 (commit 290c019) on R35      make signoff THREADS=8, --record  SIGNOFF PASS, see 2
S-C21      cluster  R35 (commit 7aeb406)             make signoff THREADS=8, --record  SIGNOFF PASS, see 3
S-V32      vexec    V60 (commit 7aeb406) on R35      make signoff THREADS=8, --record  SIGNOFF PASS, see 3
=========  =======  ===============================  ================================  =============================

2. Commit 290c019 (S-C20, S-V31)
================================

The whole run took 116 minutes, against 63 for commit ba64c3e on an earlier
machine: the cluster's sign-off 32 minutes and the top's 66. A run of the
unchanged commit 937ccfe on this machine, beside other work and stopped
before its end, had spent 30 minutes in the cluster's sign-off with checks
still running, so the machine, not the change, accounts for at least that
part. Both levels passed:

::

    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    vexec:
    setup/func/SS      0.11263 ns (at least 0), u_issue_ctrl.n_reads_is[3]$_DFFE_PP_/QN to u_issue_ctrl.q_ok$_DFF_PP0_/D
    hold/func/FF       0.008276 ns (at least 0), ring_in_addr[8] to u_ring_node.ring_out_addr[8]$_DFFE_PP_/D
    drop/VSS           0.68857 % (at most 1.9), 4.82 mV at clkbuf_leaf_61_clk (3.888, 123.12)
    total              171.4 mW on the run test=workload, mode func, corner TT
    all                93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
    control            80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

    cluster:
    setup/func/SS      0.005342 ns (at least 0), op_alu_imm[2] to d_bundle[31]$_DFF_P_/D
    hold/func/FF       0.010479 ns (at least 0), u_regfile.u_march.fail[10]$_SDFF_PP0_/QN to x1_alu_dst[7]$_DFFE_PP_/SI
    drop/VSS           0.32214 % (at most 0.5), 2.25 mV at u_regfile_g_bank_2__g_macro_1__u_sram_u_macro_clock_buffer (186.3, 40.5)
    all                96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control            95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

The crossings check passed 13 items with the ring node's entry now naming
``access_write``, ``ring_out_addr`` and ``ring_out_data``. The mutant runs
drew anew, because the RTL changed. The top's six survivors are those of the
testbench README at the same places. The cluster's run left one new
survivor, in the source use of the ALU a slot (an ALU NOP that reads its a
field), which checks parity under the new lane masks but changes no other
port. Commit 7aeb406 adds parity cases that name bad rows in unused source
fields, and the mutant, applied by hand, fails them (tb/README.rst,
section 5).

The table below sets the new layouts against R34 and V59 (runs S-C19 and
S-V30, signoff-eighth.rst, section 6).

===========================  ======================  ======================
Figure                       S-C19, S-V30 (R34/V59)  S-C20, S-V31 (R35/V60)
===========================  ======================  ======================
Setup, func, SS (top)        +120.3 ps               +112.6 ps
Hold, func, FF (top)         +8.5 ps                 +8.3 ps
Setup, hold (cluster)        +7.7, +8.9 ps           +5.3, +10.5 ps
Clock latency, clk, SS       314.2 ps                303.1 ps
Insertion delay, clk         351.1 ps                341.3 ps
Flat timing, setup, hold     +16.75, +8.55 ps        +29.32, +8.09 ps
Placed cells                 234,631                 236,311
Cells, cluster, top          43,760, 59,591          44,451, 58,507
Hold cells, cluster, top     1,189, 4,449            1,614, 3,948
Wire length, cluster, top    446,774, 643,072 um     474,795, 634,449 um
Power, top, TT               169.1 mW                171.4 mW
Static drop, top, cluster    0.71%, 0.29%            0.69%, 0.32%
SLVT share, cluster, top     5.82%, 5.61%            4.44%, 5.20%
===========================  ======================  ======================

Hold cells are the instances named hold* in the final DEF of each level.
The own checks passed the four-state simulation, the BIST run (5,467
cycles), the shift simulation through all 65 chains of the top and the 11 of
the cluster, the SLVT share, the summed drop (1.011% at peak against 2.4%)
and flat timing in every mode and corner (shift setup 0.0 ps, at the entry
latches). They failed, as listed in signoff/pending, the placed-cell total
(236,311 against 133,000) and the insertion delay of clk (341.3 ps against
300 ps, the top's registers 264.8 to 389.2 ps with the macros).

3. Commit 7aeb406 (S-C21, S-V32)
================================

The second whole run took 114 minutes. Synthesis and layout gave the
netlists, DEF and GDS of both levels with the sha256 sums of the first run,
so R35 and V60 are the same databases, and every figure that the two runs
recorded is the same. Both levels passed:

::

    SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vexec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    cluster:
    all                100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    control            95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

The cluster's mutant run, on the same draw, now catches the survivor at
vexec_pkg.sv line 118, and leaves only march_engine.sv line 93. The top's
run gave 28 of 30 and 16 of 20 again. The own checks gave the figures of
section 2, with the same two misses. runs/signoff.csv holds the figures of
this run. R35 and V60 are the final layouts, and the pictures in doc/images
are drawn from them.

The CI script, run from a fresh clone of commit 7aeb406 with an empty home
folder beside S-C21, passed in 34.5 minutes, the four-lane bench included,
and from a fresh clone of commit 7f26d55 on an idle machine in 32.2 minutes,
above the 20 minutes aimed at and within the 180 allowed.

4. Not run
==========

No ECO script or metal change was needed, so none was written. The crossing
of the ring node's fields is proved by structure only: the sign-off command
leaves the fields' stability to the bench, where the assertion
``request_held`` in the ring registers checks it in every run of the RTL
(not in the mutant runs, which leave the RTL's assertions out, nor at gate
level). The four-lane build was simulated only (``make bench-four-lanes``),
not synthesized or laid out.
