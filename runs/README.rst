===========
Layout runs
===========

1. Run table
============

The runs of the cluster and the top are listed below. Slack is taken at the
end of the stage, setup at SS and hold at FF, from the flow constraints (5%
derate, 33 ps setup and 8 ps hold uncertainty), with ideal clocks after
placement and the built tree after it. Overflow counts the gcell edges short
of tracks at the end of the trial global route that ends the placement
stage, or of the stage's own global route. DRC counts the violations that
detailed routing leaves. Runs marked stub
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
R6      cluster  third synthesis      placement  -12.0    -12.0     -11.2       5774      --    198.9 x 60.5 (0.569)
R7      cluster  third synthesis      placement  -13.3    -13.7     -13.6       1507      --    198.9 x 60.5 (0.570)
R8      cluster  third synthesis      placement  -111.3   -127.9    -11.2       0         --    198.9 x 60.5 (0.569)
R9      cluster  third synthesis      placement  +21.1    0.0       -12.2       0         --    198.9 x 60.5 (0.570)
R10     cluster  third synthesis      tree       -8.3     -57.1     -19.9       --        --    198.9 x 60.5 (0.582)
R10     cluster  third synthesis      routing    -58.7    -9559.9   -7.3        151       0     198.9 x 60.5 (0.593)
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

The third synthesis of the cluster has 34,331 cells and 5,493 flops, from
commit 9b6d03f with the cluster RTL as committed (MAC_LANES = 4, eight scan
ports). R6 is R5's flow on it. R7 to R9 move banks 2 and 3 to the east edge
(cluster-bank-split.rst), and R9 meets the placement target without overflow.
R10 is R9 repeated, with the clock tree built (latency 217 to 238 ps, skew
20.8 ps, 57 hold buffers). Its global route before detailed routing ended at
-56 ps on the stream input ports (sin_data to sin_d, whose registers are
clocked 22 ps after the mean), with 745 hold buffers and 151 edges short of
tracks. Detailed routing then ended without violations in one minute at 3
threads. The routed slack is taken from extracted parasitics. The worst setup
paths are the stream input ports (sin_data to sin_d, -58.7 ps) and the scan
inputs, whose hold buffers the flow constraints, with scan_en free, also
time at 1.111 ns. Hold misses by 7.3 ps at FF on scan_in[5].

2. Records
==========

The runs that decided something have their own records:

- cluster-macro-array.rst: where the register file macros stand (R1, R2, R4).
- cluster-scan-chains.rst: chain length of the first synthesis (R2, R4).
- cluster-bank-split.rst: banks on both sides of the datapath (R6 to R9).
