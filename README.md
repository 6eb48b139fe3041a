# Headwind-VRF

Headwind-VRF is the vector execution block (`vexec`) of one DSP core in a 5G
radio-unit baseband SoC: the clustered vector register file and the SIMD
execution units. Four identical cluster partitions (`cluster`) each hold a
128 x 136-bit register file in 12 register-file macros, an operand collector
with a lane-wise bypass, a SIMD MAC (eight 16x16 multipliers, 40-bit
accumulators) and a SIMD ALU. The top issues the four clusters' bundles in
lockstep, resolves every hazard in one issue stage, moves copies between
clusters through a 4 x 4 switch with an architectural latency of 4 cycles, and
carries a 512-bit stream in (through a 64-beat buffer in 8 macros) and out,
an IEEE 1149.1 TAP with memory BIST, and a configuration ring node. The block
is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C.

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the notes for placing the block in the core (hand-off
views, clock latency, pins, power and test) are in doc/integration.rst, and
the review findings with the test or run that covers each are in
doc/design_review.rst.

![Block floorplan: four clusters in a column, buffer macros on the west](doc/images/vexec.png)

![Routed cluster partition](doc/images/cluster.png)

The pictures are drawn by flow/common/picture.tcl from top layout V60 and
cluster layout R35 (`make layout-vexec-picture layout-cluster-picture`).

## Status

The sign-off command gives SIGNOFF PASS at both levels, at eight MAC lanes
and in all four modes (func, shift, capture, bist). The last whole `make
signoff`, from a fresh clone of commit 7aeb406 with build/ empty, built
cluster layout R35 and top layout V60 and passed both (runs S-C21 and S-V32,
runs/signoff-ninth.rst), and recorded their figures in runs/signoff.csv.
R35 has setup +5.3 ps at SS, hold +10.5 ps at FF and a static drop of 0.32%
against its 0.5% share. V60 passes 29 checks, among them timing at every
corner (setup +112.6 ps in func, hold +8.3 ps), the throughput goal (32 lane
MACs a cycle), DRC, LVS, IR drop (0.69% against 1.9%), crossings,
equivalence, mutants (28 of 30) and the levels check on R35.

R35 and V60 carry four RTL mends, laid out anew from the RTL with no ECO:
parity is checked only on the lanes of the slots that read a register, a
copy waits up to 4 cycles at four MAC lanes so that every bundle issues
there, the ring node keeps the write flag of an access in a register that
the ring reset leaves alone, and `BIST_CTRL` is written at the falling edge
of `tck` in Update-DR (commits 12a8d72, dade906, d3c6203 and 424ce32, merged
in 290c019). The layouts of the earlier RTL, R34 and V59, were signed off in
runs S-C19 and S-V30 (runs/signoff-eighth.rst).

The block is **not signed off** as a whole, because two of the project's own
checks miss: it is about 1.8 times the planned size (236,311 placed cells
against 133,000), and the insertion delay of clk reads 341.3 ps against
300 ps, counted from the port through the feed and the cluster's own tree.
Both stand in signoff/pending with their figures and causes.

## RTL freeze

The RTL was frozen at commit 0f2089b, with the outline derived from the
measured areas of runs R18 and V16. Later RTL changes need a reason from a
report, a review or a failing test. Nine have been made since. Three were for
sign-off reports at four MAC lanes: the core reset reaches the ring node
through a reset synchronizer clocked by `ring_clk` (commit 68c8a5f, the
crossings check of the first top run), the issue control looks up the copy
wait once for each source cluster (commit 22d438b, the size check: 51,315
logic cells against 51,000, then 46,310), and the 44 scan entry lockup latches
of the cluster chains stand in the top's RTL (commit 4f89dd9, the equivalence
and RTL checks of run S-V2). Then the goals report of run S-V10 read 16 lane
MACs a cycle against the specification's 31, so `MAC_LANES` went from 4 to
the plan's 8 (commit feb881f), and the review of that change found holding
registers that eight lanes never load, so their number and the reservation
depth follow the lane count (commits a3f3d3b and 8391fe5). Four defects,
each shown by a failing test or, for the ring node, by its crossing, were
mended together (merge commit 290c019, above). The outline in
force is derived again from the measured areas of runs R26 and V36
(specification, section Floorplan): a cluster core of 211.8 x 64.3 um at 54%
utilization, channels of 5.96 um and a die of 275.0 x 329.9 um (1:1.2).

## Targets and results

The targets of the specification are listed below against what was measured,
with the run that measured each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 1.111 ns, 33 ps uncertainty, 5% OCV | sign-off: cluster +5.3 ps, top +112.6 ps in func (V60), 0.0 ps in shift (latch); flat across the hierarchy +29.32 ps (func), 0.0 ps (shift, latch) | S-C21, S-V32, make flat-timing on R35 and V60 |
| Hold at FF | 8 ps uncertainty | sign-off: cluster +10.5 ps, top +8.3 ps (V60); flat +8.09 ps in every mode | S-C21, S-V32, make flat-timing |
| Port budgets | west 555, north 445, east 500 ps; ring 4 ns; TAP 18 ns | in the constraints; port registers within 14.5 ps of the mean arrival in the cluster | S-C21 (port_skew) |
| SLVT share | at most 25% at each level | cluster 4.44%, top 5.20% | R35, V60 (scripts/slvt_share.py) |
| Cluster utilization | 54% at placement | 54.2% | R35 (scripts/check_floorplan.py) |
| Channels between clusters | at most 10 um | 5.96 um | V60 (scripts/check_floorplan.py) |
| Outline | width to height 1:1.2 | 275.0 x 329.9 um, 1.200 | V60 |
| Scan chains | at most 600 flops, within 5% | cluster 11 chains of 514 to 515; top 21 of 534 to 535 plus 44 cluster chains, each entering through a lockup latch of the RTL; shift simulation passes through all 65 | R35, V60, make scan-sim |
| Memory BIST | March C- on 56 macros through the TAP, under 50,000 cycles | 5,467 cycles on the final netlists | make bist-sim-final on R35 and V60 |
| Clock skew and insertion | 5% of the period; 300 ps, the unshared clock path of the specification's budget across a partition edge | cluster 29.3 ps, 214.3 ps; top clk 47.7 ps, 341.3 ps counted to every register of the block; tck 4.2 ps, 156.2 ps | make clock-tree on R35 and V60 |
| Throughput | 32 lane MACs, 4 ALU, 4 copies, 1 beat in, 1 out a cycle | 32.00, 4.00, 4.00, 1.00, 1.00 | +test=workload, S-C10 |
| Copy latency | 4 cycles between any two clusters | 4 cycles (the consumer issues 4 cycles after the copy) | +test=copies |
| Placed cells | about 133,000 | 236,311 (4 x 44,451 + 58,507) | R35, V60 (scripts/cell_total.py) |
| Static IR drop | 3% at 1.25 times peak (0.5% cluster, 1.9% top at peak) | cluster 0.32%, top 0.69% on V60, macros at the specification's fixed power; summed 1.01% at peak, 1.26% at 1.25 times peak | S-C21, S-V32, make ir-total |
| Sign-off | SIGNOFF PASS at both levels, four modes | cluster: SIGNOFF PASS (S-C21 on R35); top: SIGNOFF PASS (S-V32 on V60), both in the last clean rebuild | runs/signoff-ninth.rst |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at
both levels (and mutants at the top), lints the RTL, shows that the RTL
refuses a MAC lane count other than 4 or 8 (`make lanes-refused`), runs the
testbench at four MAC lanes (`make bench-four-lanes`), synthesizes the
cluster, places it through global placement, holds the placed cluster to the
floorplan and scan targets, proves the placed netlist equal to the RTL,
synthesizes the top, and runs the sign-off command's early check on both
levels. `make signoff` rebuilds every level from a clean checkout to GDS
and runs the sign-off command and the project's own checks (`make own-checks`);
it runs outside CI, and with `SIGNOFF_FLAGS=--record` the sign-off runs also
write their figures to runs/signoff.csv.

Other targets: `make bench` (the testbench runs in the simulator), `make lint`,
`make xcheck`, `make bist-sim`, `make scan-sim`, and the layout stages in
flow/layout.mk (`make layout-cluster-place`, `layout-cluster-cts`,
`layout-cluster-route`, and the same for `vexec`). Every output goes under
build/, which is created as a plain folder when missing.
A stage is redone when the content of one of its inputs changes, not its date.
Make compares a sha256 stamp of each source under build/stamps/, rewritten
only when the content differs, so a new checkout of unchanged sources beside a
kept build/ rebuilds nothing. A stamp holds the last content that make read, so
an edit that is undone redoes its stages once, and outputs that exist when a
stamp is first written are taken as current.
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
