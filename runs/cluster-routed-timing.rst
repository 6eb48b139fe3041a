..
   ============================================================================
   cluster-routed-timing.rst : routed cluster timing, north ports and the ECO
   ============================================================================

===============================================
Routed cluster timing and the ECO stage
===============================================

1. Routed figures from the extraction
=====================================

R10 and R11 reported their routed slack after extract_parasitics, but the
router's timer keeps its global route estimates until a SPEF is read back:

::

    [INFO LPN-0014] Timing and power keep their estimates until write_spef
    and read_spef bring them this extraction

The routing stage now writes 4_route.spef and reads it for each corner
before it reports. The same stage also read the constraints before any
parasitics were set, so the register that the port budgets count from,
the one nearest the mean clock arrival, was chosen without wires. In R10
that was sin_r[48], 33 ps later than the mean with wires, which the
stream input paths paid for. Every stage behind the tree now estimates its
wires, or reads its SPEF, before it reads the constraints, and the routing
stage reads them again after the global route.

2. North inputs
===============

The north inputs (``op_*``, ``cfg_parity_*``, bist_mode, bist_start) have 100 ps
of the cycle inside the cluster, times 1.05. With the 5% derate on a
clock tree of about 225 ps, the reference register is taken late and the
capture register early for setup, and the other way round for hold, with
no common path to credit. R13's routed database shows the conflict on
both sides of one path:

::

    op_alu_imm[8] -> d_bundle[37]   hold at SS   -29.8 ps
      reference landing_data[6]/CLK   208.2 (early)
      input buffer                    16.3
      d_bundle[37]/CLK                233.2 (late), hold time 13.9
    op_mac_shift[2] -> d_bundle[71] setup at SS  -11.0 ps, hold -8.7 ps

Setup and hold slack of such a path add up to a figure that no skew,
sizing or delay changes. Of the 126 north input endpoints, 125 have a
negative sum in R13 as the router's timer reports them, down to -19.7 ps.
Hold repair stops at those paths (RSZ-9488, 126 endpoints) and leaves
setup or hold failing, depending on the parasitics of the session, so the
cluster alone could not close them. Commit 68b2a48 then gave the north
inputs a share of 150 ps (outside delay 920 ps), which R15 and R16 use.

R13's ECO tried hold first on these paths (repair_timing -hold
-allow_setup_violations). Hold then passed, but the repair padded with
HB3xp67 cells of 79 ps where about 35 ps were needed, and setup fell to
-56.1 ps. The step was dropped, and so were the HB delay cells, which gave
2,181 hold cells against 1,690 BUFx2 and BUFx4 in R12 at the same area.

3. ECO stage
============

flow/common/eco.tcl repairs the routed database from its SPEF, legalizes
the new and resized cells with every other cell locked, destroys the
wires of each net on a changed cell, and routes incrementally. R12's ECO
let the repair size the whole design and move cells:

::

    eco: 8358 cells added or changed, 18789 nets routed again

Its setup fell from -11.0 to -50.7 ps, on internal paths that had met
before the new wires. R12 and R13 ran the stage outside make without the
routed SPEF, so their repair also went by placement estimates. The ECO now
reads the routing stage's SPEF and changes only the cells of failing
paths (-few_cells, -skip_size_down, -skip_cell_moves,
-skip_placing_again). In R14 it changed 1,134 cells and 2,131 nets and
routed them without a violation. Four stream outputs that met before the
new wires missed after them by up to 1.5 ps, so the ECO now keeps 5 ps of
setup in hand. A second round cannot follow in the same session, because
the extraction drops the router's patches.

4. Results
==========

The runs below use the same flow but for the changes named. R12 uses the
working tree with ten scan ports, R13 to R16 commit c2b1316 and R17 the
working tree with eleven. Hold is the worse of FF and SS.

=====  ======================================  =========  =======  =======  =====  =====
Run    Change                                  Stage      WNS ps   TNS ps   Hold   DRC
=====  ======================================  =========  =======  =======  =====  =====
R12    SPEF, ECO sizes the whole design        routing    -11.0    -312.4   -36.8  0
R12                                            ECO        -50.7    -691.0   -34.6  0
R13    few-cell ECO, hold first, HB cells      routing    -11.0    -85.7    -29.8  0
R13                                            ECO        -56.1    -4875.0  +2.7   0
R14    few-cell ECO, no HB cells               routing    -37.4    -2612.5  -6.6   0
R14                                            ECO        -31.3    -2448.1  +0.1   0
R15    R14 routed, north share 150 ps          ECO        +0.2     0.0      +4.7   0
R16    north share 150 ps, whole flow          routing    -7.3     -65.8    +2.7   0
R16                                            ECO        -0.6     -0.6     +6.2   0
R17    R16 with eleven scan ports              routing    -8.1     -54.1    +3.1   0
R17                                            ECO        +1.4     0.0      +6.6   0
=====  ======================================  =========  =======  =======  =====  =====

R16's ECO changed 917 cells and 1,823 nets and left one endpoint 0.6 ps
short (op_sin_mask[3] to d_bundle[5]). R17 is the flow as it stands, on
the working tree with eleven scan ports, run by make into
build/layout/cluster. Its ECO changed 808 cells and 1,598 nets, and the
block meets setup (+1.4 ps) and hold at both corners (FF +6.6 ps, SS
+22.4 ps), with 2,892 hold buffers. The port registers lie within -19.4
and +11.7 ps of the mean clock arrival at SS, and -11.4 and +10.8 ps at
FF. A second ECO round would have to start from the saved 5_eco database
in a new session, and the flow has none.

5. Not checked
==============

Sign-off was not run on R17. It chooses its own reference register from
its own extraction, so its north input slack can differ from the flow's by
some ps either way. Every run used one placement seed.
