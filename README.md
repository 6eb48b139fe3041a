# Headwind-VRF

Headwind-VRF is the vector execution block (`vexec`) of one DSP core in a 5G
radio-unit baseband SoC: the clustered vector register file and the SIMD
execution units. Four identical cluster partitions (`cluster`) each hold a
128 x 136-bit register file in 12 register-file macros, an operand collector
with a lane-wise bypass, a SIMD MAC (four 16x16 multipliers, 40-bit
accumulators) and a SIMD ALU. The top issues the four clusters' bundles in
lockstep, resolves every hazard in one issue stage, moves copies between
clusters through a 4 x 4 switch with an architectural latency of 4 cycles, and
carries a 512-bit stream in (through a 64-beat buffer in 8 macros) and out,
an IEEE 1149.1 TAP with memory BIST, and a configuration ring node. The block
is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, and the review findings with the test or run that covers
each are in doc/design_review.rst.

![Block floorplan: four clusters in a column, buffer macros on the west](doc/images/vexec.png)

![Routed cluster partition](doc/images/cluster.png)

## Status

The block is **not signed off**. The cluster partition signs off: run S-C5 on
layout R22 gives SIGNOFF PASS in all four modes, with setup +3.5 ps at SS,
hold +2.5 ps at FF and a static drop of 0.21% against its 0.5% share. The
top's whole run S-V10 on layout V32 gives SIGNOFF OPEN: 28 checks pass in all
four modes (timing at every corner with setup +44.8 ps in func and hold +8.7
ps, electrical rules, power, IR drop, DRC, LVS, equivalence, crossings,
constraints, gate simulation, mutants and levels), and the one open item is
the throughput goal. The cluster holds 4 MAC lanes (the count nearer the
planned 29,000 cells), so the peak is 16 lane MACs a cycle and the
specification's goal of 31 stays open. Three of the project's own checks miss:
the block is about twice the planned size (257,663 placed cells against
133,000; about half of the cells that the top's layout adds are hold buffers),
the top's clk skew reads 62.0 ps against 55.5 ps with the clusters' registers
counted through their own arrival, and the insertion delay of clk (650.9 ps,
through the top's tree and the cluster's) and of tck (332.6 ps) stands over
300 ps. The records are in runs/signoff-third.rst, and every open item stands
in signoff/pending with its figure and cause.

## RTL freeze

The RTL is frozen at commit 0f2089b. The outline is derived at the freeze from
the measured areas of runs R18 and V16 (specification, section Floorplan): a
cluster core of 209.7 x 63.7 um at 54% utilization, channels of 5.93 um and a
die of 273.2 x 327.8 um (1:1.2). Later RTL changes need a reason from a report,
a review or a failing test. Three have been made since, each for a sign-off
report: the core reset reaches the ring node through a reset synchronizer
clocked by `ring_clk` (commit 68c8a5f, the crossings check of the first top
run), the issue control looks up the copy wait once for each source
cluster (commit 22d438b, the size check: 51,315 logic cells against 51,000,
then 46,310), and the 44 scan entry lockup latches of the cluster chains
stand in the top's RTL (commit 4f89dd9, the equivalence and RTL checks of
run S-V2, which found the layout driving the clusters' scan_in pins through
latches that the RTL did not have).

## Targets and results

The targets of the specification are listed below against what was measured,
with the run that measured each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 1.111 ns, 33 ps uncertainty, 5% OCV | sign-off: cluster +3.5 ps, top +44.8 ps in func (V32), 0.0 ps in shift (latch); flat across the hierarchy +34.98 ps (func), 0.0 ps (shift) | S-C5, S-V10, make flat-timing on R22 and V32 |
| Hold at FF | 8 ps uncertainty | sign-off: cluster +2.5 ps, top +8.7 ps (V32); flat +5.34 ps in every mode | S-C5, S-V10, make flat-timing |
| Port budgets | west 555, north 445, east 500 ps; ring 4 ns; TAP 18 ns | in the constraints; port registers within 19.4 ps of the mean arrival in the cluster | S-C4 |
| SLVT share | at most 25% at each level | cluster 7.20%, top 5.60% | R22, V32 (scripts/slvt_share.py) |
| Cluster utilization | 54% at placement | 53.9% | R22 (scripts/check_floorplan.py) |
| Channels between clusters | at most 10 um | 5.93 um | V32 (scripts/check_floorplan.py) |
| Outline | width to height 1:1.2 | 273.2 x 327.8 um, 1.200 | V32 |
| Scan chains | at most 600 flops, within 5% | cluster 11 chains of 536 to 537; top 21 of 559 to 560 plus 44 cluster chains, each entering through a lockup latch of the RTL; shift simulation passes through all 65 | R22, V32, make scan-sim |
| Memory BIST | March C- on 56 macros through the TAP, under 50,000 cycles | 5,467 cycles on the final netlists | make bist-sim-final on R22 and V32 |
| Clock skew and insertion | 5% of the period, 300 ps (specification) | cluster 39.1 ps, 259.3 ps; top clk 62.0 ps, 650.9 ps counted to every register of the block, tck 332.6 ps | make clock-tree on R22 and V32 |
| Throughput | 32 lane MACs, 4 ALU, 4 copies, 1 beat in, 1 out a cycle | 16 (MAC_LANES = 4), 4, 4, 1.00, 1.00 | +test=workload |
| Copy latency | 4 cycles between any two clusters | 4 cycles (the consumer issues 4 cycles after the copy) | +test=copies |
| Placed cells | about 133,000 | 257,663 (4 x 44,418 + 79,991) | R22, V32 (scripts/cell_total.py) |
| Static IR drop | 3% at 1.25 times peak (0.5% cluster, 1.9% top at peak) | cluster 0.21%, top 0.86% on V32, macros at the specification's fixed power; summed 1.07% at peak, 1.34% at 1.25 times peak | S-C5, S-V10, make ir-total |
| Sign-off | SIGNOFF PASS at both levels, four modes | cluster: SIGNOFF PASS (S-C5); top: SIGNOFF OPEN, the throughput goal open (S-V10) | runs/signoff-third.rst |


## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
synthesizes the cluster, places it through global placement, holds the placed
cluster to the floorplan and scan targets, proves the placed netlist equal to
the RTL, synthesizes the top, and runs the sign-off command's early check on
both levels. `make signoff` rebuilds every level from a clean checkout to GDS
and runs the sign-off command and the project's own checks (`make own-checks`);
it runs outside CI.

Other targets: `make bench` (the testbench runs in the simulator), `make lint`,
`make xcheck`, `make bist-sim`, `make scan-sim`, and the layout stages in
flow/layout.mk (`make layout-cluster-place`, `layout-cluster-cts`,
`layout-cluster-route`, and the same for `vexec`). Every output goes under
build/, which is created as a plain folder when missing.
A stage is redone when the content of one of its inputs changes, not its date.
Make compares a sha256 stamp of each source under build/stamps/, rewritten
only when the content differs, so a new checkout of unchanged sources beside a
kept build/ rebuilds nothing.
`make handoff` copies the hand-off views of both levels (routed database, DEF,
netlist, SPEF, GDS, the cluster's LEF and Liberty views, mode constraints, scan
chains and pin order) and the BIST and shift simulation logs into
build/handoff/, listed with their sources and sha256 sums in a MANIFEST, and
stops on a missing or stale log.

## Tools

The project needs the installed sign-off command `signoff`, which judges what
the project builds (configurations in signoff/, known misses in
signoff/pending), and four tools for synthesis, place and route, simulation and
equivalence checking. tools/README.rst names them, gives their versions and
says which make target runs each; every command line that names them stands in
tools/. Pictures, the GDS merge and the checks inside the sign-off command use
OpenROAD, OpenSTA, KLayout, Verilator and Yosys as installed under
$FLOW_HOME and on the PATH. The ASAP7 kit is read from
$FLOW_HOME/platforms/asap7 and is not copied into the repository.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: rtl/cluster, rtl/top, wrappers in rtl/common, macro models in rtl/models |
| model/ | Bundle-level reference model in Python |
| tb/, tests/ | The block's testbench, generated cases (tests/cases/generate.py), own check benches and bad inputs |
| constraints/ | SDC per level and mode |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| scripts/ | Own checks of targets that the sign-off command does not measure |
| signoff/ | Sign-off configurations, the specification's locked limits, pending misses |
| designs/ | Design descriptions for the sign-off command |
| doc/ | Specification, interface, review table |
| runs/ | Run table and run records |
| tools/ | Tool commands, synthesis script and versions |
