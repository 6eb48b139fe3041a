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

The block is **not signed off**. The cluster partition signs off: run S-C4
on layout R22 gives SIGNOFF PASS in all four modes, with setup +3.5 ps at SS,
hold +2.5 ps at FF and a static drop of 0.21% against its 0.5% share. The
top's whole run S-V2 (layout V22, 155 minutes) passes size, timing in every
mode and corner, power, LVS, DRC, routing, gate simulation, mutants and
levels. It failed its crossings and constrained checks on the scan inputs
and the chain order, its IR drop by 0.08% on VSS, and its equivalence and
RTL comparison on the 44 cluster scan_in pins that the stitch drives through
the entry lockup latches. The first three are mended in the committed flow
and pass in partial runs on the later layouts (crossings and structure on
V23 and V25, IR 0.77% against the top's 1.9% on V25, timing in every mode on V25); the last needs the
entry latches in the RTL. The committed flow builds V25, which has not had a
whole run. The records are in runs/signoff-second.rst, and every open item
stands in signoff/pending with its figure and cause. The cluster holds 4 MAC
lanes (the count nearer the planned 29,000 cells), so the peak is 16 lane
MACs a cycle and the specification's goal of 31 stays open. The block is
about twice the planned size (259,978 placed cells against 133,000), and the
top's clock tree clocks its registers about 55 ps after the clusters'
registers.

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
| Clock, setup at SS | 1.111 ns, 33 ps uncertainty, 5% OCV | sign-off: cluster +3.5 ps, top +8.0 ps (V25), 0.0 ps in shift (latch); flat across the hierarchy +31.2 ps (func), 0.0 ps (shift) | S-C4, S-V5, make flat-timing on R22 and V25 |
| Hold at FF | 8 ps uncertainty | sign-off: cluster +2.5 ps, top +8.0 ps (V25); flat -8.1 ps on op ports (the flat mean arrival counts the clusters' earlier registers) | S-C4, S-V5, make flat-timing |
| Port budgets | west 555, north 445, east 500 ps; ring 4 ns; TAP 18 ns | in the constraints; port registers within 19.4 ps of the mean arrival in the cluster | S-C4 |
| SLVT share | at most 25% at each level | cluster 7.20%, top 3.85% | R22, V25 (scripts/slvt_share.py) |
| Cluster utilization | 54% at placement | 53.9% | R22 (scripts/check_floorplan.py) |
| Channels between clusters | at most 10 um | 5.93 um | V25 (scripts/check_floorplan.py) |
| Outline | width to height 1:1.2 | 273.2 x 327.8 um, 1.200 | V25 |
| Scan chains | at most 600 flops, within 5% | cluster 11 chains of 536 to 537; top 21 of 559 to 560 plus 44 cluster chains, each entering through a lockup latch; shift simulation passes through all 65 | R22, V25, make scan-sim |
| Memory BIST | March C- on 56 macros through the TAP, under 50,000 cycles | 5,467 cycles on the final netlists | make bist-sim-final on R22 and V25 |
| Clock skew and insertion | 5% of the period, 300 ps (specification) | cluster 39.1 ps, 259.3 ps; top clk 110.3 ps, 624.6 ps counted to every register of the block, tck 349.3 ps | make clock-tree on R22 and V25 |
| Throughput | 32 lane MACs, 4 ALU, 4 copies, 1 beat in, 1 out a cycle | 16 (MAC_LANES = 4), 4, 4, 1.00, 1.00 | +test=workload |
| Copy latency | 4 cycles between any two clusters | 4 cycles (the consumer issues 4 cycles after the copy) | +test=copies |
| Placed cells | about 133,000 | 259,978 (4 x 44,418 + 82,306) | R22, V25 (scripts/cell_total.py) |
| Static IR drop | 3% at 1.25 times peak (0.5% cluster, 1.9% top at peak) | cluster 0.21%, top 0.77% on V25 (1.98% on V22, before the segmented cluster pins), macros at the specification's fixed power; summed 0.98% at peak, 1.22% at 1.25 times peak | S-C4, S-V2, S-V5 |
| Sign-off | SIGNOFF PASS at both levels, four modes | cluster: SIGNOFF PASS; top: not reached; S-V2 on V22 failed crossings, constrained, equivalence and RTL comparison, IR open; see Status | runs/signoff-second.rst |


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
