..
   ============================================================================
   specification.rst : vexec block specification
   ============================================================================

==================================================
Headwind-VRF Vector Execution Block: Specification
==================================================

.. sectnum::

Design
======

The vector execution block (``vexec``) is the execution half of one DSP core in
a baseband SoC that carries eight such cores. It contains four identical cluster
partitions (``cluster``, instances ``u_cluster0`` to ``u_cluster3``) and a top
level with the operation input, the issue stage, the copy switch, the stream
buffer, the output staging, a TAP with the top memory BIST, and the configuration
ring node. The sequencer, the instruction memory and the load/store unit are its
neighbours. The block is built in ASAP7 for 900 MHz (1.111 ns) at SS, 0.63 V,
100 C, and hold is also met at FF.

As in the clustered organization of "The Imagine Stream Processor" (slides
"Arithmetic Clusters" and "Communication Scheduling"), each cluster owns its
register file, and a value moves to another cluster only by a copy that the
compiler schedules. The copy latency of 4 cycles is therefore architectural, the
same for every pair of clusters.

The levels and their sizes are listed below. The planned cell counts set the
floorplan until the RTL freeze, and the first-synthesis counts are recorded with
the layout runs.

=========  ===========  =========  =============  ================  ========================  =========================
Level      Module       Instances  Planned cells  First synthesis   Macros                    Routing layers
=========  ===========  =========  =============  ================  ========================  =========================
cluster    ``cluster``  4          29,000 each    39,672 each       12 x fakeregfile_32x46    M1 to M6
top        ``vexec``    1          17,000 own     43,872 own        8 x fakeregfile_64x64     M1 to M7, M8 and M9 power
=========  ===========  =========  =============  ================  ========================  =========================

The plan is 4 x 29,000 + 17,000 = 133,000 placed cells and 56 macros. The
parameter ``MAC_LANES`` is the number of physical 16x16 multipliers in a cluster.
It is 8, so that a vector MAC operation takes all eight lanes through the
multipliers in one pass. The RTL and the reference model also accept 4, at
which a vector MAC operation passes the multipliers twice, lanes 0 to 3 and then
lanes 4 to 7, and the peak is 16 lane MACs a cycle. No other value is
implemented.

At ``MAC_LANES`` = 8 the peak rate per cycle is 32 lane MACs (a vector MAC
operation in every cluster in every cycle), 4 vector ALU operations, 4 copies,
one stream beat in and one stream beat out. The sustained workload issues a MAC operation, an ALU copy, a
stream-in write and a stream-out quarter in every cluster in every bundle.

Units
=====

Each cluster contains the following units.

==================  ==============================================================================
Unit                Function
==================  ==============================================================================
Register file       128 registers of 8 lanes x (16 data bits + 1 parity bit), in 4 banks of 32 rows.
                    Register r is in bank r mod 4, row r div 4. A bank is 3 x fakeregfile_32x46.
Operand collector   Four read slots (MAC a, MAC b, ALU a, ALU b) and a crossbar from the banks.
                    Each distinct register of a bundle is read once.
Landing registers   Four per cluster, one per read slot, loaded by inserted copies.
Bypass              Forwards every value in flight to the read slots, lane by lane, newest first.
SIMD MAC            8 signed 16x16 multipliers in two stages, one for each lane, and one 40-bit
                    accumulator per lane.
SIMD ALU            One stage: add, subtract, saturate, shift, select, minimum, maximum, move.
Write stage         MAC, ALU, stream-in and copy receive writes to four bank write ports. The
                    ALU slot keeps one holding register and the stream-in slot two (two and
                    three at ``MAC_LANES`` = 4). Parity is formed where each value is produced.
Send register       One copy (136 bits with parity, lane mask, destination) at the east edge,
                    without a valid bit.
Parity              Generation at every produced lane, checking on bank reads, sticky bit per bank.
BIST engine         March C- on the 12 macros through muxes at the macro inputs.
==================  ==============================================================================

The top contains the following units.

==================  ==============================================================================
Unit                Function
==================  ==============================================================================
Operation input     Port register, two-entry skid buffer, and a decoded register stage ahead of
                    Q, so that ``op_stall`` comes from a register and the issue decision reads
                    only registers.
Issue stage (Q)     Issues the four cluster slots of a bundle together and resolves every hazard.
                    Holds the scoreboard of 4 x 128 registers and 4 x 4 landing registers, and a
                    reservation table of bank write ports, switch destination ports, send
                    registers and the MAC slot.
Copy switch         4 x 4 crossbar of copies (data with parity, lane mask, destination), with
                    one register stage (T2), steered by Q.
Stream buffer       64 x 512-bit FIFO in 8 x fakeregfile_64x64, read ahead into a two-beat
                    prefetch. Macros 2k and 2k+1 hold the quarter of cluster k.
Output staging      FIFO of 8 beats of 512 bits, as deep as its credit loop.
TAP                 IEEE 1149.1 controller, 4-bit instruction register, IDCODE, BYPASS and the
                    BIST data registers. There is no boundary-scan register.
Top BIST            One engine for the 8 buffer macros and the controller of all five engines.
Ring node           Claims the window 0xA000 to 0xA0FF and answers in place.
Clocking, reset     Reset synchronizers, crossing synchronizers, clock gates, lockup latches.
==================  ==============================================================================

Operation
=========

Transfers and bundles
---------------------

A cluster slot holds a MAC operation, an ALU operation and a stream-in write,
each with its own 8-bit lane mask. The fields and opcodes are given in the
interface specification. A cycle in which ``op_stall`` is 0 and any bit of
``op_valid`` is 1 is one transfer. The four cluster slots of a transfer are stored
together and issue together as one bundle. A 0 bit of ``op_valid`` makes that
cluster's slot empty, and ``op_valid`` = 0000 transfers nothing. This refines the
transfer rule of the architecture plan, which did not say how a partly valid
transfer is taken.

A transfer taken in cycle n is held in the port register in n+1 and in the
decoded stage in n+2, and reaches Q in n+3. It issues in n+3 at the earliest, and
later only when an older bundle or a hold keeps it waiting. The timing of
``op_stall`` is given in the interface specification.

Bundles execute in program order. Every bundle sees every result of the bundles
before it, and reads the state before its own writes. The issue stage holds a
bundle until this holds in the hardware, and no stage after Q stalls.

Pipeline
--------

The stages are listed below for a bundle that issues in cycle t and needs one
read cycle. A row holds a written value after the clock edge that ends the stage.

=====  ============  ========  ============================================================
Stage  Cycle         Level     Work
=====  ============  ========  ============================================================
Q      t             top       Issue register, hazard check, bundle or bubble sent
D      t+1           cluster   Bundle registered at the north edge, stream-in quarter at the
                               west edge
I      t+2           cluster   Bank read address register, BIST mux, macro read address
R      t+3           cluster   Macro data (218 ps), crossbar, bypass, operand registers
X1     t+4           cluster   ALU result register, MAC partial products of all 8 lanes
                               compressed to two rows
X2     t+5           cluster   MAC final add, accumulators and product register loaded,
                               ALU result delayed one stage
W      t+6           cluster   MAC product or read-out, ALU and stream-in write port inputs
                               presented
W+1    t+7           cluster   Write port inputs of an ALU or stream-in write delayed by one
T1     t+5           cluster   Copy send register and stream-out register loaded at its end
T2     t+6 + wait    top       Switch register, output staging entry
RX     t+7 + wait    cluster   ``copy_rx_`` at the destination, into the bypass directly
WR     t+8 + wait    cluster   Receive write port inputs presented
=====  ============  ========  ============================================================

The D stage exists so that the issue path fits its budget (section 13), and it
keeps every issue distance and the copy latency.

At ``MAC_LANES`` = 4 the MAC runs X1 and X2 twice, lanes 0 to 3 first and lanes 4
to 7 one cycle later, so lanes 4 to 7 are done in W and the product or read-out
write port inputs are presented at W+1.

Read cycles
-----------

K is the largest number of distinct used source registers in one bank, taken over
the four clusters (1 to 4). Landing operands do not count. A bundle with K read
cycles issues, Q sends K - 1 with it (``op_reads``), and Q sends bubbles in the
next K - 1 cycles. Every cluster moves all of the bundle's results, from X1 on and
including the stream-in write and the stream-out quarter, K - 1 cycles later, so
that the four clusters stay aligned and one stream-out beat is never split. This
refines the plan, in which each cluster derived its own read count.

The used sources of each opcode are given in the interface specification.

Issue distances
---------------

The minimum issue distances of a dependent bundle (K = 1, no copy waits) are
listed below. A producer with K read cycles adds K - 1. The distances hold for a
consumer with any number of read cycles.

=========================================  ==================  ====================
Producer                                   Same cluster        Other cluster
=========================================  ==================  ====================
ALU result                                 1                   4, as a copy
MAC product (MUL, MULLO) or read-out       2                   through an ALU move
Accumulate (MACZ, MAC, MSU) into the acc.  1                   not applicable
Stream-in write                            1                   through an ALU move
Copy receive                               4 + wait            not applicable
=========================================  ==================  ====================

A MAC operation occupies the MAC slot for one cycle, so every cluster can issue
one in every bundle. A product or read-out is written once, at W. A consumer at
distance 2 takes a product from the product register at its X1, and a MAC, MSU
or read-out at distance 1 reads the accumulators in its X2, one cycle after the
producer's X2 has loaded them.

The RTL and the reference model also accept ``MAC_LANES`` = 4. There every MAC
operation other than NOP and the reserved code occupies the MAC slot for two
cycles, whatever its lane mask, and the MAC stages of two bundles with MAC
operations in any clusters are at least two cycles apart. After a bundle issued
in cycle t with K read cycles, the next such bundle issues in cycle t' with K'
read cycles only where t' + K' is at least t + K + 2. A product or read-out is
written once, after its upper half, at W+1, and the product and accumulate
distances are 3 and 2.

Hazards and holds
-----------------

Every hold is decided in Q, and a held bundle is sent to the clusters as a
bubble. Q holds the bundle at its head in the cycles in which any of the
following is true:

* a used source has a pending write that the bypass cannot deliver in the read
  cycle that reads it, or in the cycle after for a value still in X1 or X2
* a write would land at or before an older pending write of its register (WAW)
* a write cycle of the bundle is already reserved on its bank write port (3.6)
* a copy finds no switch destination port within its largest wait, would load
  a send register that still holds a waiting copy, or has an older pending write
  of its register landing after its earliest receive cycle (3.7)
* a stream-in slot is set and no beat is prefetched
* a stream-out flag is set and no output staging credit is free
* the MAC slot is busy, at ``MAC_LANES`` = 4 only (3.4)
* a source is remote and its inserted copy has not issued 4 cycles before (3.8)
* BIST is starting or running, or the core domain is in reset

Every hold ends once the reservations and pending writes of older bundles have
passed, so every bundle of legal fields issues.

The bypass forwards, lane by lane with the newest first, the ALU and MAC results,
the stream-in quarter, the copy receive data, the landing registers, the inputs
of every write port, the same inputs held one more cycle, and the holding
registers. A bank read launched at the edge that writes the same row returns the
old word, and the held inputs cover that cycle.

An ALU result still in X1 or a product or read-out still in X2 in the read cycle
is not yet available. The operand slot marks the lanes in which that value is
the newest, by the same lane-wise choice, and takes them from the ALU result or
the product register in the next cycle, when they are folded into the operand
register. A consumer with several read cycles therefore takes such a value one
cycle after the read cycle that reads its register, whatever its X1 cycle, and
a newer value in flight for a lane, or a lane outside the producer's mask, is
never replaced by it. Lanes taken so are not parity-checked.

Writes of one bundle
--------------------

Each bank has one write port, and the issue stage allows at most one write per
bank per cycle. It keeps a reservation table of every bank write port for the
future cycles. A MAC write is presented at W. An ALU or stream-in write is
presented at W plus its write delay (``op_alu_wdelay``, ``op_sin_wdelay``), and
``op_mac_wdelay`` is always 0. The delays follow from the bundle's own writes
alone, taken in the order MAC, ALU, stream-in. A later slot takes the first cycle
from W on that is neither an earlier slot's cycle in the same bank nor before an
earlier slot's write of the same register. A bundle whose MAC, ALU and stream-in
slots write one register therefore writes at W, W+1 and W+2, the largest delay.
At ``MAC_LANES`` = 4 the MAC write is presented at W+1, and the same bundle writes
at W+1, W+2 and W+3. The MAC slot is always first and never delayed, so only the
ALU and stream-in slots have holding registers, one for each cycle of delay, and
the bypass covers them. The ALU write waits for the MAC write alone, so its delay
is at most 1 (``MAX_ALU_DELAY``) and the ALU slot keeps one holding register.
The stream-in write can wait for both, so its delay is at most 2
(``MAX_WRITE_DELAY``) and the stream-in slot keeps two. At ``MAC_LANES`` = 4 both
limits are one higher, with two holding registers on the ALU slot and three on
the stream-in slot. Each write slot of the reservation table keeps the future
cycles up to its own latest write, and the cluster asserts that no delay at its
ports exceeds the largest delay of its slot. Q reserves the write cycles and
holds the bundle while any of them is already reserved. This refines the plan,
which had no case of two writes of one bundle to one bank.

Slots of one bundle that write the same register write in the order MAC, ALU,
stream-in, lane by lane, so that the stream-in lanes win over the ALU lanes and
the ALU lanes over the MAC lanes.

A slot with lane mask 0 writes nothing. It reserves no bank write port and enters
no pending write, so it never holds a later bundle. Its other effects remain: an
ALU slot with mask 0 still emits its stream-out quarter, a stream-in slot with
mask 0 still pops its beat, a MAC operation with mask 0 still occupies the MAC
slot, and a copy with mask 0 still passes its send register and the switch.

Copies
------

An ALU destination in another cluster makes the operation an explicit copy. The
result goes to the copy send register at the east edge, with the ALU lane mask,
and is written at the destination under that mask. The source cluster does not
write its own register file. A copy issued in cycle t reaches the switch
register at the end of t+6+wait, and a consumer issued at t+4+wait in the
destination takes it from ``copy_rx_`` through its bypass.

Each cluster has one send register, which every copy loads at the end of T1. It
has no valid bit. Q knows the cycle in which the switch takes each copy, and in
that cycle it loads the destination's switch register from the right send
register. The wait (0 to 3 cycles, 0 to 4 at ``MAC_LANES`` = 4) is the number of
cycles that the copy stays in its send register. Q reserves the switch
destination port and the receive bank write port of each copy. Copies of one
bundle to one destination cluster take consecutive switch cycles in ascending
order of source cluster, from the first wait at which all of them find both
free, so that for a register written by several of them the highest source
cluster's lanes win. Every copy of a bundle is written after the destination
cluster's own writes of the same register in that bundle. The scoreboard makes
each destination readable one cycle later for each cycle of wait.

The largest wait follows from the own writes that can take receive cycles. At
eight lanes they end at W+2, the receive cycle of wait 0, so three copies into
one bank take waits 1 to 3. At ``MAC_LANES`` = 4 a register written by the MAC,
ALU and stream-in slots lands at W+1 to W+3 and takes the receive cycles of waits
0 and 1, so three copies into its bank, or into that register, take waits 2 to 4.

Q also keeps the send registers in its reservation table and holds a bundle whose
copy would load a send register before the switch has taken the copy waiting
there. This refines the plan, whose reservation table had no entry for the send
registers.

Remote operands and landing registers
-------------------------------------

A source field names a cluster and a register. A register of another cluster is
a remote operand, and Q serves it with an inserted copy bundle: the source
cluster moves the register (ALU MOV, under the consumer slot's lane mask, or all
lanes where the consumer's ALU slot has its stream-out flag) to the landing
register of that read slot in the consumer cluster, and every other slot and
cluster is empty. Q forms each copy bundle from source cluster 0 to 3 in turn.
Each source cluster takes the first of its pending remote operands, in order of
consumer cluster and then read slot (MAC a, MAC b, ALU a, ALU b), whose consumer
cluster receives nothing else in that copy bundle. This can take one copy bundle
more than the least number (operands from 0 to 1, 2 to 1, 1 to 3 and 2 to 3 take
three). The first copy bundle issues in the cycle after the held bundle reaches
Q, because Q forms it from the held bundle's decoded sources, and further copy
bundles follow 2 cycles apart when nothing holds them. The held bundle issues
exactly 4 cycles after the last of them when nothing else holds it, and takes
the last operands from ``copy_rx_`` through its bypass. With one remote operand and no other hold, the consumer
therefore issues 6 cycles after the bundle ahead of it, which issued in the
cycle before the held bundle reached Q. The landing register keeps each operand for the bundle's later read
cycles. A landing destination is sent as ``op_alu_dst`` = {cluster, 1, reg} with
reg[1:0] naming the read slot (0 MAC a, 1 MAC b, 2 ALU a, 3 ALU b).

Streams
=======

A bundle in which any cluster slot sets ``sin_en`` pops one beat from the stream
buffer. Each such cluster writes its quarter (beat bits 128k+127 to 128k) to its
stream-in destination under the stream-in lane mask, and the other quarters are
dropped. The top presents the quarter on the cluster's ``sin_data`` in the Q cycle
of the bundle. A beat enters on the west port in a cycle in which ``sin_valid``
and ``sin_ready`` are both 1. ``sin_ready`` is a register output, and the buffer
reads ahead into a two-beat prefetch from registered state, so that one beat per
cycle is sustained. With no pops the input takes 67 beats: 64 in the buffer
macros, one in the macro output stage and two in the prefetch. A beat taken in
cycle n into an empty buffer is prefetched in cycle n + 4, and a bundle that
pops it issues in n + 4 at the earliest.

A bundle in which any cluster slot sets the stream-out flag emits one beat. The
quarter of each cluster with the flag is its full 128-bit ALU result (the lane
mask gates only the register write). The quarter of every other cluster is zero,
as is the result of an ALU NOP or of the reserved opcode. A beat leaves on the
east port in a cycle in which ``sout_valid`` and ``sout_ready`` are both 1.
The ``sout_`` registers take the oldest staged beat in a cycle in which
``sout_ready`` is 1 or ``sout_valid`` is 0. ``sout_ready`` acts in its own cycle,
because a registered ready would halve the output rate.

Q issues a bundle with a stream-out flag only against a free staging credit. The
credit loop of a bundle issued in cycle t (K = 1) is 8 cycles long: Q takes the
credit in t, the cluster loads its stream-out register at the end of t+5, the
staging entry is written at the end of t+6, the earliest pop into the ``sout_``
registers is in t+7 and returns the credit, and Q can take it again in t+8. The
staging therefore holds 8 beats, which sustains one beat per cycle.

Parity
======

Every lane carries an even parity bit, generated where the lane value is
produced (ALU, MAC, stream-in write, copy receive). A lane is checked when an
operation takes it from a bank: the lane is in the lane mask of a slot that uses
the register (all 8 lanes for an ALU slot with the stream-out flag), and the
bypass does not replace it. Lanes outside the masks, bypassed lanes and every
BIST access are not checked. A lane read by an inserted copy is checked in the
source cluster. An error sets the sticky bit of the cluster's bank. Data is not
corrected.

While ``PARITY_INJECT`` bit k is 1, cluster k inverts the parity bit of lane 0 on
every value it writes to a bank (MAC, ALU, stream-in and copy receive writes). The
register file is not reset, so a read of a never-written lane may flag an error,
and test programs write a lane before they read it. A completed BIST leaves every
row zero, which has correct parity.

Clocks and Resets
=================

Clocks
------

The block has three clocks, mutually asynchronous in functional operation.

=============  ==========================  ==================================
Clock          Period                      Domain
=============  ==========================  ==================================
``clk``        1.111 ns, 10 ns in shift    clusters and most of the top
``ring_clk``   10 ns                       ring node
``tck``        40 ns                       TAP and its data registers
=============  ==========================  ==================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock in every
mode, with 5% OCV. The clusters use ``clk`` alone, so every crossing is at the
top, through the two-flop synchronizer wrapper or a four-phase handshake built
from it. A crossing is bounded by a maximum delay of one core period, without
clock latency, and has no hold check.

The cluster ``clk`` pins are not on the top's clock tree. A root buffer
under the ``clk`` port drives one BUFx16f for each cluster, placed in the
north strip straight above the cluster's pin, and its wire runs down on M7
over the clusters above, because the channels hold no rows for buffers. The
top's flow then delays each cluster's feed by buffers in series ahead of its
driver, or the top's own tree at its root, until the cluster's mean flop
arrival (the pin's arrival plus the cluster's own mean from its clock tree
report) meets the mean of the top's flops at SS. This is done after the
tree and again after routing, when root delay that the routed wires do not
need is taken out. After routing, the buffers ahead of each driver also
take the size and threshold voltage that bring the two means nearest,
because one whole buffer is about 25 ps. With the cluster pins on the tree,
the tree builder balanced each pin against the cluster view's longest clock
path, the path to its register-file macros (about 293 ps at SS), and the
top's flops waited behind about 250 ps of delay (runs/vexec-clock-depth.rst).

Both levels build their clock trees of SLVT buffers from BUFx4 to BUFx24,
with a BUFx24 root, and the root and drivers of the cluster feed are SLVT
too. With LVT buffers up to BUFx12 the insertion delay of ``clk`` read
402.7 ps (V50); with SLVT buffers it reads 341.3 ps (V60), still over the
300 ps that the project holds it to (runs/clock-tree-cells.rst).

Resets
------

Each domain has its own asynchronous active-low reset (``rst_n``, ``ring_rst_n``,
``trst_n``). Each is asserted at once and released through a two-flop reset
synchronizer in its own domain. The ring node also takes ``rst_n``, through a reset
synchronizer clocked by ``ring_clk`` and then a two-flop synchronizer, and refuses
register accesses while the core is in reset. In ``test_mode`` each reset
synchronizer passes its reset port straight through, so that shifting through its
flops never resets a chain. The clusters receive a registered synchronous reset
(``srst``) from the top, because ASAP7 scan flops have no asynchronous reset. At the
top only control flops (valid bits, pointers, state machines) are reset. No port
accepts a transfer while the logic behind it is in reset.

The effect of each reset alone is given below.

======================  ==========================================================================
Reset                   Effect
======================  ==========================================================================
Core, ``rst_n``         ``op_stall`` = 1, ``sin_ready`` = 0 and ``sout_valid`` = 0 while in reset.
                        Skid buffers, decoded stage, stream buffer, prefetch, output staging,
                        scoreboard, reservations and landing tags are emptied, and bundles or
                        beats held there are lost. Sticky parity bits, ``PARITY_INJECT``, the BIST
                        controller and the BIST status are cleared. The register file and the
                        accumulators are not reset. They keep their values, except registers with
                        a write in flight, which are undefined. Ring accesses to the block get an
                        error response, answered by the ring node in its own domain. The TAP runs
                        on.
Ring, ``ring_rst_n``    ``ring_in_ready`` = 0, ``ring_out_valid`` = 0 and ``ring_out_cmd`` = 0
                        while in reset, and the node's link registers are emptied. The core domain
                        runs on. A register access in flight is abandoned on both sides without a
                        hang, and no response is sent. A write in flight may still take effect in
                        the core although its response is lost, and then takes effect whole,
                        because the ring reset leaves the request's write flag, address and data
                        unchanged while the core may still serve it.
TAP, ``trst_n``         The TAP controller is in Test-Logic-Reset, the instruction is IDCODE, and
                        ``tdo`` = 0. The BIST request is cleared, so a running BIST is aborted
                        (section 9). The core and ring domains run on.
======================  ==========================================================================

After a core reset is released, ``op_stall`` and ``sin_ready`` change in the
same cycle, and not before every cluster has left ``srst``. The first transfer is
taken in the first cycle with ``op_stall`` = 0. A ring request that reaches the
node within 4 ``ring_clk`` cycles of the release may still get an error response.
Any later one is performed. After a ring reset the first packet is taken in the
first cycle with ``ring_in_ready`` = 1. The TAP controller leaves
Test-Logic-Reset after a TAP reset as the interface specification (TAP) gives.

Modes
=====

The four modes are listed below.

=========  ===========  =============  ============  =============================================
Mode       ``clk``      ``test_mode``  ``scan_en``   Use
=========  ===========  =============  ============  =============================================
func       1.111 ns     0              0             functional operation
shift      10 ns        1              1             scan shift, ``clk`` and ``ring_clk`` in phase
capture    1.111 ns     1              0             scan capture, ``ring_clk`` at 10 ns
bist       1.111 ns     0              0             BIST muxes select the engines, issue idle
=========  ===========  =============  ============  =============================================

Memories
========

The memories are macros of the kit behind wrappers of the project's own.

==================  ==============  =======  ====================================
Macro               Size (um)       Count    Use
==================  ==============  =======  ====================================
fakeregfile_32x46   6.08 x 16.8     48       register banks, 3 per bank
fakeregfile_64x64   8.36 x 28.0     8        stream buffer, 2 per cluster quarter
==================  ==============  =======  ====================================

Both macros have separate read and write clocks, which the wrappers tie to
``clk``. Read data appears 218 ps after the clock, and every input needs 50 ps of
setup and hold. A write is masked by bit. A read of the row written at the same
edge returns the old word, and the read data holds while the read enable is low.
All pins are on the left edge on M4. The Liberty view is typical only, so the
macros carry a 10% timing derate, and figures that rest on it are estimates.

A register is 136 bits, lane i at bits 17i+16 to 17i ({parity, data}). A bank is
three macros side by side, 138 bits, and bits 136 and 137 are written 0 and
tested by BIST. A lane mask expands to 17-bit groups of the bit write mask.

BIST
====

A BIST run is requested through the TAP (``BIST_CTRL`` = 1). The controller
first holds issue and input (``op_stall`` = 1, ``sin_ready`` = 0) and waits until
the issue control is idle, 15 cycles after its last issue, when the pipeline has
drained. It then asserts ``bist_mode`` and starts the five engines (one per
cluster, one for the 8 buffer macros), which run March C- on every row and bit of
their macros in parallel:

   up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0

At the end of the run, or when it is aborted (``BIST_CTRL`` = 0, TAP reset or
core reset), the stream buffer, the prefetch, the skid buffers, the decoded
stage, the scoreboard, the reservations and the landing tags are cleared as by a
core reset. Bundles accepted but not issued and buffered stream-in beats are
discarded, and ``op_stall`` and ``sin_ready`` are released. An abort that comes
while the controller waits for the drain still waits for the issue control to be
idle before the clear, so that the clear never meets a bundle in flight. Such
an abort starts no engine, so the register file keeps what the drained
bundles wrote. The output staging keeps its beats and drains normally. A completed run leaves every
register zero with correct parity. The sticky parity bits and ``PARITY_INJECT``
are unchanged, because parity is never checked in BIST.

March C- takes one cycle a row in each of its six elements, so the 64-row
buffer engine sets the run length at about 390 cycles plus the drain. The TAP
sequence around it (about 100 ``tck`` cycles of 36 ``clk`` cycles each)
dominates. The BIST simulation of the
RTL measured 5,467 ``clk`` cycles for the whole sequence, inside the
specification's 50,000.

Floorplan
=========

The outline is a rectangle of width to height 1:1.2 with the four clusters in one
column, ``u_cluster0`` at the north. Stream input and the buffer are on the west
edge and stream output on the east edge, next to the load unit and the store
path. Decoded operations, ring and TAP ports are on the north edge and scan on
the south edge.

The cluster core is (standard-cell area + macro area) / 0.54, for the 54%
utilization of the specification. The planning outline is derived below from
the planned cell count.

=================================  ===============================================  ===============
Quantity                           Arithmetic                                       Value
=================================  ===============================================  ===============
Cluster cell area                  29,000 cells x 0.13 um2                          3,770 um2
Cluster macro area                 12 x 6.08 x 16.8 um                              1,226 um2
Cluster core                       (3,770 + 1,226) / 0.54                           9,251 um2
Top strips                         west 22 um, east 20 um, north 20 um              fixed
Channels                           3 between clusters, 6 um each (at most 10 um)    18 um
Block width W                      22 + w + 20                                      212.5 um
Block height H                     20 + 4 h + 18, with H = 1.2 W and w h = 9,251    255.0 um
Cluster outline w x h              from the two lines above                         170.5 x 54.3 um
=================================  ===============================================  ===============

At the RTL freeze the outline was derived again from the measured areas of
run R18 (cluster) and V16 (top), which place the frozen RTL. They are listed
below.

=================================  ===============================================  ===============
Quantity                           Arithmetic                                       Value
=================================  ===============================================  ===============
Cluster cell area at placement     36,107 cells synthesized, placed with buffers    5,986 um2
Cluster macro area                 12 x 6.08 x 16.8 um                              1,226 um2
Cluster core                       (5,986 + 1,226) / 0.54                           13,355 um2
Cluster core w x h                 height 236 rows of 0.27 um                       209.7 x 63.7 um
Top north strip                    148 rows, for the issue control and its checks   40 um
Channels                           3 between clusters                               5.93 um each
Block die                          width to height 1:1.200 around the column        273.2 x 327.8 um
=================================  ===============================================  ===============

The change to eight MAC lanes and the holding registers that follow the lane
count changed the cluster after the freeze, and the outline was derived again
from the measured areas of runs R26 (cluster) and V36 (top), which place
commit 8391fe5. They are listed below and are the outline in force.

=================================  ===============================================  ===============
Quantity                           Arithmetic                                       Value
=================================  ===============================================  ===============
Cluster cell area at placement     37,445 cells synthesized, placed with buffers    6,124 um2
Cluster macro area                 12 x 6.08 x 16.8 um                              1,226 um2
Cluster core                       (6,124 + 1,226) / 0.54                           13,613 um2
Cluster core w x h                 height 238 rows of 0.27 um                       211.8 x 64.3 um
Top north strip                    148 rows, for the issue control and its checks   40 um
Channels                           3 between clusters                               5.96 um each
Block die                          width to height 1:1.200 around the column        275.0 x 329.9 um
=================================  ===============================================  ===============

The cluster core comes from its placed cell area at 54% utilization, which
the floorplan check reads back (54.0% in R18, 53.9% in R26). The north strip
is twice the planned 20 um: at 20 um the issue control's registers spread
down the side strips beside the clusters they drive and its hazard paths ran
600 to 1,100 um (runs V1 to V5). The block keeps its 1:1.2 ratio by wider
side strips. The west strip holds the two buffer macros of each cluster side
by side (2 x 8.36 um) level with that cluster, so that its stream-in quarter
enters the cluster's west edge directly. The east strip holds the copy
switch and the output staging (8 entries of 512 bits and their muxes). The issue
stage, TAP and ring node are in the north strip, and the bundles
reach each cluster's north edge on M7 over the clusters above it, dropping into
the channel. The BIST controller's registers are held in a 20 x 40 um region
against the west edge, centered on the middle of the cluster column, because
the controller ANDs the four clusters' done pins into the load enable of its
status registers; left to the placer at the north edge, the path from cluster
3's done pin crossed the die twice and missed setup (V55,
runs/signoff-eighth.rst).

Inside a cluster two register banks stand at the west edge (bank 0 at the edge,
bank 1 inside it) and two at the east edge (bank 3 at the edge, bank 2 inside
it), with the datapath between them. Every macro turns its pin edge towards the
datapath, so the nets of an outer bank cross only the inner bank of its side.
Bank b part m holds bits 46m to 46m+45, and part m of every bank stands in
horizontal band m, south to north, so that the lanes run as horizontal bands and
each crossbar slice stays within its band. The lane pins of the data buses are
placed level with their lane. The macros stand on the M4 tracks, so that every
macro pin has an access point. The east channel between banks 3 and 2 is no wider
than their halos and holds no cells. With all four banks at the west edge the
global route overflowed M6 over the fourth column, whose nets from the three
other columns exceeded its tracks (run record "Register banks split east and
west", runs R6 to R9).

Power Grid
==========

The cluster grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6, and straps over each macro reach its M4 supply pins. The grid pitches are
given below. The cluster's M5 straps stand every 2.7 um, so that the rows beside
a macro's halo, where the macro clock buffers stand, reach a strap within one
pitch. The top grid has M7 straps onto the clusters' M6 and an M8 and M9 mesh.
No signal routes above M7, so the mesh straps are 1.9 um wide, near the 2 um
limit of both layers, with the 1 um spacing that straps over 1 um wide need. The
bumps form one array of 50 um pitch over the block with VDD and VSS alternating,
so that the bumps of one rail are 70.7 um apart on the diagonal, and each bump is
modelled as feed points on the M9 straps under a 20 um pad.

=========  =====  ===========  ================  ==============================
Level      Layer  Width (um)   Pitch a net (um)  Use
=========  =====  ===========  ================  ==============================
both       M1 M2  0.018        0.54              followpin rails
cluster    M5     0.120        2.7               straps, over macros every 1.512
cluster    M6     0.288        5.4               straps and the cluster's pins
top        M5 M6  as cluster   5.4               straps
top        M7     0.544        4.8               straps across the clusters
top        M8 M9  1.900        5.9               mesh under the bumps
=========  =====  ===========  ================  ==============================

The static drop must be at most 3% of a rail at 1.25 times peak power. Static
drop is linear in current, so this is 2.4% at peak power. The cluster and top
drops add, and the budget is split as given below.

=========  ===============  =====================
Level      At peak power    At 1.25 x peak power
=========  ===============  =====================
cluster    0.5%             0.625%
top        1.9%             2.375%
total      2.4%             3.0%
=========  ===============  =====================

The top takes the larger share because every amp of the block passes the sparse
bump array and the thin M9, while a cluster is only 54 um tall under M7 straps
that feed it along its whole length. Peak power is the power of the sustained
workload run, with 1.0 mW for each fakeregfile_32x46 and 1.6 mW for each
fakeregfile_64x64 (60.8 mW for the 56 macros). The kit's register-file views carry
placeholder internal power (1.345 pJ a clock edge on each clock pin of the 32x46
macro), to which the sign-off command adds the fixed figure. Sign-off therefore
reads the macros from run-time copies of the kit's views without their power
groups (scripts/macro_power_view.py), with every timing line unchanged.

Test
====

Every flop except the TAP's is a scan flop on a chain ordered by placement.
Within each clock domain the registers of one clock gate, and those on the
clock itself, are ordered together, each group along vertical strips of its
own, as wide as the domain's strips, so that a shift passes between branches
of the clock tree only where the group changes. Ordered by place alone, the
output staging's chains passed from one entry's gate to the next at every
register and needed hold cells there (runs/clock-tree-cells.rst).
Chains hold at most 600 flops, and at each level the longest is within 5% of the
shortest. The chain counts were derived from the flop counts before the
holding registers followed the lane count, when a cluster held about 6,150
flops and the top about 11,800 of its own. A cluster has 11 chains
(``CLUSTER_CHAINS``), which hold up to 6,600 flops at 600 a chain, and the top
21, which hold up to 12,600. At eight lanes the cluster's 5,660 flops stand on
chains of 514 and 515 (R26) and the top's on chains of 534 and 535 (V36), so
both levels keep one chain more than the 600-flop limit needs (10 and 19) and
the scan ports stay as they are. The top therefore has 65 scan ports: port j = 11k + i carries cluster k chain i (j = 0 to 43), and ports 44 to
64 carry the top's own chains.

A lockup latch stands wherever a chain passes between ``clk`` and ``ring_clk``, and
where a cluster chain enters its cluster from the top's ``scan_in`` port. The 44
entry latches stand in the top's RTL (``scan_lockup_cluster``, one
``lockup_latch`` on ``clk`` between each scan input bit and its cluster's
``scan_in`` pin), so that the synthesized and the routed netlists drive the
cluster pins alike; the stitch finds them in place. The cluster's ``scan_out``
pin drives the top's port directly, because a latch there would open at the
falling edge, where the shift output budget ends. Clock gates take ``scan_en``
on their test enable, and a flop with an asynchronous reset gets a scan mux.
ASAP7 scan flops have only an inverted output, so chains invert. The scan ports
exist in the RTL with outputs tied low, and the top's own chains and the
clusters' chains are stitched in the layout flow.

A shift simulation runs through every chain of the final netlists with an
alternating pattern and the reset ports inactive. A gate-level simulation of the
final netlist runs the whole BIST sequence, TAP access included.

Timing Budgets
==============

The main paths at SS are budgeted below before the 5% derate. A path inside one
level may use about 1,000 ps ((1,111 - 33 uncertainty - 28 setup) / 1.05). A path
across a partition edge may use about 950 ps, because its launch and capture
clocks part near the root and the derate on them costs about 30 ps more, which
the 50 ps held back covers with margin.

=========================================================================  ===============
Path                                                                       Budget (ps)
=========================================================================  ===============
Bank read: macro (218 x 1.10), crossbar, bypass, operand register          700
Copy T1 to T2: cluster register to pin                                     150
Copy T1 to T2: top wire across up to three clusters, 4:1 mux, register     550
Copy T2 to R: top register to cluster pin                                  200
Copy T2 to R: cluster pin, bypass, operand register                        650
Issue: issue register, hazard logic, valid to each cluster's D register    900
MAC: each of two stages                                                    850
Top input ports: pin to register after 555, 445 or 500 ps outside          450
``sout_ready``: pin to the ``sout_`` load enables and the staging pop      500
=========================================================================  ===============

The top port delays are those of the specification: west stream input 555 ps,
decoded operations 445 ps, east stream 500 ps, ring ports 4 ns and TAP ports
18 ns, with every minimum delay 0. Every input is driven by BUFx4_ASAP7_75t_L and
every output drives 5 fF. The worst top port path leaves (1,111 - 33 - 28 - 555)
/ 1.05 = 471 ps for the 450 ps budget, and ``sout_ready`` leaves 524 ps for its
500 ps.

Each cluster keeps its own share of every path across its edge. In the cluster's
own timing the share grows by the 5% derate, and the rest of the 1,111 - 33 =
1,078 ps is the outside delay of the port, 1,078 - 1.05 x share, rounded. The
port budgets count from the mean clock arrival at the registers, and every
minimum delay is 0. They are listed below in ps.

==========================================  ====  ====  ==========================================  =====  =======
Ports                                       Edge  Dir.  Cluster path                                Share  Outside
==========================================  ====  ====  ==========================================  =====  =======
``op_``, ``cfg_``, ``bist_``                N     in    pin to edge register                        150    920
``sin_data``                                W     in    pin, past the west banks, to its register   300    763
``srst``                                    N     in    pin to every synchronous-reset flop         400    658
``copy_rx_``                                E     in    pin, bypass, operand register               650    396
``test_mode``, ``scan_en``                  N     in    tree to every scan flop and clock gate      500    553
``sout_``, ``copy_tx_``                     E     out   T1 register to pin                          150    920
``cfg_``, ``bist_``                         N     out   register to pin                             150    920
``scan_in``, ``scan_out``                   N     both  outside shift nothing samples them          all    100
==========================================  ====  ====  ==========================================  =====  =======

The north inputs keep 150 ps because the 5% derate on a clock tree of about
225 ps takes the reference and capture registers apart by about 20 ps, late for
one check and early for the other, so 100 ps could not hold both setup and hold
(runs/cluster-routed-timing.rst). The stream input keeps 300 ps because the west
banks stand between its pins and its registers. The top's stream buffer feeds those pins from registers that stand
level with the cluster, within the 763 ps outside. ``srst`` is not registered
inside the cluster, so its share covers the whole reset tree. ``test_mode`` and
``scan_en`` are timed against their share only in the layout flow, where they are
free, because every sign-off mode sets them by case analysis. In scan shift every
port has 5,000 ps outside at the 10 ns period. Outside shift the chains do not
shift, so the scan ports keep nearly the whole period there. In the layout flow, where
``scan_en`` is free, the scan ports take a setup multicycle of 9 core cycles (hold
8), which times them at the shift period and keeps their hold check at speed.

The outside shares fit the top's planned paths. The issue path keeps 750 ps of
its 900 ps at the top, the copy T1 to T2 path 550 ps beside the cluster's 150 ps,
and the copy T2 to R path 200 ps beside the cluster's 650 ps. A flat timing run
across the hierarchy checks the sums.

Multipliers are mapped in LVT first, and SLVT is used only where LVT misses,
within 25% of the cells at each level. The clock tree buffers are SLVT because
with LVT buffers the insertion delay missed its limit.
