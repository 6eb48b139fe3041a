..
   ============================================================================
   integration.rst : notes for placing the block in the core
   ============================================================================

====================================================
Headwind-VRF Vector Execution Block: Integration
====================================================

.. sectnum::

The block is handed over as the routed top ``vexec``, 275.0 x 329.9 um, with
its four cluster partitions and 56 register-file macros inside it. The core
places it as one hard block and feeds it from the core's bumps. The figures
below are those of top layout V60 on cluster layout R35, signed off in runs
S-V32 and S-C21 (runs/signoff-ninth.rst).

Hand-off Views
==============

``make handoff`` writes the views of each level under build/handoff/, with
a MANIFEST that gives each file's source and sha256 sum. It stops when the
shift or BIST simulation log is missing or was not run on the present
netlists. The views are listed below.

================================  ==============================================
View                              Contents
================================  ==============================================
``vexec.odb``, ``vexec.def``      routed top, clusters as blocks
``vexec.v``, ``vexec.spef``       final netlist and its extraction
``vexec.gds``                     top with the cluster GDS merged in
constraints/                      the block's SDC and one file for each mode
``scan_chains.txt``               chain definitions, in shift order
``pin_order.txt``                 signal pins clockwise round the die, with
                                  edge, direction, layer and center
``scan_shift.log``, ``bist.log``  shift and BIST simulations on the netlists
cluster/                          the cluster's routed views, constraints,
                                  chains, pin order and shift log, with its
                                  LEF and its timing views at SS, TT and FF
================================  ==============================================

The macros are ASAP7 fakeregfile models with a typical timing view only,
so every path through them is an estimate, and their GDS is empty.

Clocks
======

The block has three clock ports. The mean clock arrival at the registers
from each port, as the sign-off command's clocks check gives it for V60,
is listed below. The core's clock tree should treat these as the block's
insertion delay.

============  ===========  ==========  ==========  ==========  ===================
Port          Period       SS          TT          FF          Largest, SS
============  ===========  ==========  ==========  ==========  ===================
``clk``       1.111 ns     303.1 ps    239.2 ps    204.7 ps    341.3 ps
``ring_clk``  10 ns        53.4 ps     41.4 ps     34.8 ps     58.4 ps
``tck``       40 ns        148.1 ps    116.2 ps    99.3 ps     156.2 ps
============  ===========  ==========  ==========  ==========  ===================

The largest arrival is that of the own clock tree check on extracted wires.
For ``clk`` it is a cluster register, 127.0 ps behind the port to the
cluster's pin and 214.3 ps inside the cluster, at 341.3 ps. The spread of
``clk`` over the whole block is 47.7 ps. Every
clock tree is built of SLVT buffers. ``clk`` runs at 10 ns in shift mode. The three clocks
are asynchronous to each other in functional operation, and every crossing
is inside the block.

Ports and Timing
================

The ports, their widths and their protocols are in doc/interface.rst. Pins
stand on the edges below, on M4 and M6 where they run east to west and on
M5 and M7 where they run north to south.

==========  ==========================================================
Edge        Ports
==========  ==========================================================
North       decoded operations (``op_``), ring, TAP, ``clk``, ``rst_n``
West        stream input (``sin_``), level with the cluster of each quarter
East        stream output (``sout_``), level with the cluster of each quarter
South       ``test_mode`` and the scan ports
==========  ==========================================================

The block is timed with the port delays of the specification (section
Timing Budgets): west stream input 555 ps, decoded operations 445 ps, east
stream output 500 ps, ring ports 4 ns and TAP ports 18 ns, outside the
block, from the mean clock arrival. Every input is taken as driven by a
BUFx4 and every output as loading 5 fF. Every core-clock input is
registered next to its pin, and every output comes from a register, except
``sout_ready``, which acts in its own cycle. In V60 the worst setup path in
function mode runs inside the issue control (+112.6 ps at SS).

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at SS. Its grid
reaches M9, with straps of 1.9 um on M8 and M9 at a 5.9 um pitch, and is
fed from a 6 x 7 array of bumps at a 50 um pitch with VDD and VSS
alternating as on a checkerboard. The core must place its bumps on that
array. The figures below were measured on V60 and R35.

=================================  ===================================
Figure                             Value
=================================  ===================================
Power, peak workload, TT           171.4 mW (S-V32)
Static drop at the top, peak       0.69% of VDD, on VSS (S-V32), share 1.9%
Static drop in a cluster, peak     0.32% of VDD, on VSS (S-C21), share 0.5%
Both levels at 1.25 times peak     1.26%, against the 3% limit
=================================  ===================================

The macros' power is the fixed figure of the specification (1.0 mW a 32x46
macro and 1.6 mW a 64x64 macro), so the power and the drop are estimates.

Test
====

Every flop but the TAP's is on one of 65 scan chains: 21 chains of the top
of 534 to 535 flops, and the 44 chains of the clusters (11 each, 514 to 515
flops), each entering its cluster through a lockup latch. The chains are
listed in ``scan_chains.txt`` and shift at 100 MHz with ``test_mode`` and
``scan_en`` high. Capture runs at 900 MHz. Memory BIST (March C- on all 56
macros) is started and read back through the IEEE 1149.1 TAP, and the whole
sequence takes 5,467 cycles on the final netlists. The instructions and
data registers are in doc/interface.rst.

Known Limits
============

Two of the project's own targets are missed, and both stand in
signoff/pending. The block has 236,311 placed cells against the planned
133,000, and the insertion delay of ``clk`` is 341.3 ps against the
project's 300 ps. Sign-off timing applies the 5% derate to the whole clock
path, so the insertion delay leaves no path unmet.
