===========
Layout runs
===========

1. Run table
============

Placement runs of the cluster and the top are listed below. Slack is taken
after detailed placement with ideal clocks, setup at SS and hold at FF, from
the flow constraints (5% derate, 33 ps setup and 8 ps hold uncertainty).
Overflow is the total of the trial global route that ends the placement
stage. No run has been routed, so no DRC count exists yet. Runs marked stub
use a throwaway netlist of the right ports and macros, written only to bring
up the scripts, and their slack says nothing about the design.

======  =======  ===================  =========  =======  ========  ==========  ========  ====  ===========================
Run     Level    Netlist              Stage      WNS ps   TNS ps    Hold ps     Overflow  DRC   Core um (utilization)
======  =======  ===================  =========  =======  ========  ==========  ========  ====  ===========================
S1      cluster  stub, 13,390 cells   placement  -196.8   -110583   -11.2       0         --    112.2 x 53.2 (0.568)
S2      vexec    stub, 16,143 cells   placement  -332.4   -5572     -10.8       0         --    219.2 x 263.5
R1      cluster  first synthesis      placement  -21.6    -21.6     -11.2       32782     --    250.3 x 53.2 (0.567)
R2      cluster  first synthesis      placement  -37.8    -869.2    -11.2       6579      --    208.9 x 63.7 (0.566)
R3      cluster  first synthesis      placement  -37.8    -869.2    -11.2       6579      --    208.9 x 63.7 (0.566)
R4      cluster  first synthesis      placement  +10.2    0.0       -12.1       6218      --    208.9 x 63.7 (0.565)
R5      cluster  second synthesis     placement  -116.0   -299.0    -11.2       2190      --    209.5 x 63.7 (0.567)
S3      vexec    stub, R4 abstract    placement  -396.4   -314568   -6.6        0         --    254.3 x 305.6
======  =======  ===================  =========  =======  ========  ==========  ========  ====  ===========================

The first synthesis of the cluster has 39,684 cells and 5,813 flops
(5,539 um2 of cells, 1,226 um2 of macros), the second 39,821 cells and the
same flops. R5 is R4's flow on the second synthesis. Its worst path runs
from a write holding register (u_write.u_mac_hold.first_reg) through a
chain of full adders into the write inputs of bank 2 (-116 ps), and its
overflow fell to 2190, 13% of the die above capacity at worst 208%. R3 asked for routability-driven
placement explicitly and gave the same database as R2, because the placer
already works that way. S3 places the stub top around four copies of the R4
cluster abstract. Its outline (256.5 x 307.8 um, 1.200), channels (5.94 um),
bump array (6 x 7 at 50 um) and chains (16 of 329 or 330 flops, 65 lockup
latches) pass the floorplan check.

2. Records
==========

The runs that decided something have their own records:

- cluster-macro-array.rst: where the register file macros stand (R1, R2, R4).
- cluster-scan-chains.rst: chain length of the first synthesis (R2, R4).
