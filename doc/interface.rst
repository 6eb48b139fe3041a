..
   ============================================================================
   interface.rst : vexec ports, fields, registers and outcomes
   ============================================================================

====================================================
Headwind-VRF Vector Execution Block: Interface
====================================================

.. sectnum::

Top Ports
=========

The top ``vexec`` has the ports below. Fields that exist once per cluster are
packed, and cluster k occupies bits [W*k +: W] of a port of 4 x W bits. Every
core-clock input is registered next to its pin, and every core-clock output comes
from a register, except ``sout_ready``, which acts in its own cycle.

The decoded operation ports are on the north edge.

==================  ====  =======  =====  ====================================================
Port                Dir.  Width    Clock  Meaning
==================  ====  =======  =====  ====================================================
``op_valid``        in    4        clk    bit k: cluster k slot of this transfer is present
``op_stall``        out   1        clk    when 1, no transfer is taken (registered)
``op_mac_op``       in    4 x 3    clk    MAC opcode
``op_mac_dst``      in    4 x 7    clk    MAC destination register (local)
``op_mac_src_a``    in    4 x 9    clk    {cluster[1:0], reg[6:0]}
``op_mac_src_b``    in    4 x 9    clk    {cluster[1:0], reg[6:0]}
``op_mac_shift``    in    4 x 5    clk    read-out shift of RDACC
``op_mac_mask``     in    4 x 8    clk    MAC lane mask
``op_alu_op``       in    4 x 4    clk    ALU opcode
``op_alu_dst``      in    4 x 9    clk    {cluster[1:0], reg[6:0]}, another cluster = copy
``op_alu_src_a``    in    4 x 9    clk    {cluster[1:0], reg[6:0]}
``op_alu_src_b``    in    4 x 9    clk    {cluster[1:0], reg[6:0]}
``op_alu_imm``      in    4 x 16   clk    immediate
``op_alu_sout``     in    4        clk    stream-out flag
``op_alu_mask``     in    4 x 8    clk    ALU lane mask
``op_sin_en``       in    4        clk    stream-in slot present
``op_sin_dst``      in    4 x 7    clk    stream-in destination register (local)
``op_sin_mask``     in    4 x 8    clk    stream-in lane mask
==================  ====  =======  =====  ====================================================

The stream ports are on the west (input) and east (output) edges.

==================  ====  =======  =====  ====================================================
Port                Dir.  Width    Clock  Meaning
==================  ====  =======  =====  ====================================================
``sin_valid``       in    1        clk    a beat is offered
``sin_data``        in    512      clk    quarter k at bits 128k+127 to 128k
``sin_ready``       out   1        clk    a beat offered in this cycle is taken (registered)
``sout_valid``      out   1        clk    a beat is offered (registered)
``sout_data``       out   512      clk    quarter k from cluster k (registered)
``sout_ready``      in    1        clk    the offered beat is taken in this cycle
==================  ====  =======  =====  ====================================================

The clock, reset, ring, TAP and test ports are listed below. Ring and TAP ports
are on the north edge, scan ports on the south edge.

==================  ====  =======  =========  ================================================
Port                Dir.  Width    Clock      Meaning
==================  ====  =======  =========  ================================================
``clk``             in    1                   core clock
``rst_n``           in    1        async      core reset, active low
``ring_clk``        in    1                   ring clock
``ring_rst_n``      in    1        async      ring reset, active low
``ring_in_valid``   in    1        ring_clk   packet from the upstream node
``ring_in_ready``   out   1        ring_clk   packet taken (registered)
``ring_in_cmd``     in    2        ring_clk   command (section 5)
``ring_in_addr``    in    16       ring_clk   byte address
``ring_in_data``    in    32       ring_clk   write data or read data
``ring_out_valid``  out   1        ring_clk   packet to the downstream node
``ring_out_ready``  in    1        ring_clk   packet taken by the downstream node
``ring_out_cmd``    out   2        ring_clk   command
``ring_out_addr``   out   16       ring_clk   byte address
``ring_out_data``   out   32       ring_clk   data
``tck``             in    1                   test clock
``trst_n``          in    1        async      TAP reset, active low
``tms``             in    1        tck        test mode select
``tdi``             in    1        tck        test data in
``tdo``             out   1        tck        test data out, 0 outside Shift-IR and Shift-DR
``test_mode``       in    1        static     test mode
``scan_en``         in    1        clk        scan shift enable
``scan_in``         in    65       clk        chain inputs, cluster k chain i at 11k + i (0 to
                                              43), then the top's own chains (44 to 64)
``scan_out``        out   65       clk        chain outputs in the same order, 0 in RTL
==================  ====  =======  =========  ================================================

Transfers
---------

A cycle in which ``op_stall`` is 0 and any bit of ``op_valid`` is 1 is one
transfer of a bundle. The four cluster slots are stored and issued together, and
a slot whose ``op_valid`` bit is 0 is empty, whatever its other fields hold. A
cycle with ``op_valid`` = 0000 transfers nothing, and a transfer offered while
``op_stall`` is 1 is ignored.

The operation input holds at most two transfers that the decoded stage ahead of
Q has not yet taken, in its port register and its two-entry skid buffer. Let N(c)
be that number at the start of cycle c. N(c+1) is N(c), plus 1 if a transfer is
taken in cycle c, minus 1 if the decoded stage takes one in cycle c. The decoded
stage takes the oldest waiting transfer in every cycle in which it is empty or
its own bundle moves into Q. ``op_stall`` is a register and is 1 in cycle c when
N(c) is 2, from the assertion of ``rst_n`` until the third ``clk`` edge after it
rises, and in the cycle after every cycle in which BIST holds the input. A transfer taken in one cycle therefore raises
``op_stall`` in the next only when another transfer is already waiting, and
``op_stall`` falls in the cycle after the decoded stage has taken one of two
waiting transfers. While Q issues a bundle in every cycle, a transfer is taken
in every cycle.

A stream beat moves in a cycle in which its valid and ready are both 1. The
sender of a beat keeps it, unchanged, until it moves.

Bundle Fields and Opcodes
=========================

A bundle executes as if alone and in program order. Its used sources read the
state before the bundle, and its writes follow. Lanes are 16-bit two's
complement, lane i at bits 16i+15 to 16i of a 128-bit value. A lane mask bit i
selects lane i.

The MAC opcodes are listed below. One 40-bit accumulator per lane and cluster
holds the MAC results. The MAC lane mask selects the lanes of the destination
that are written, or the accumulator lanes that are updated.

====  =======  ==========  =============================================================
Code  Name     Sources     Effect per lane
====  =======  ==========  =============================================================
0     NOP      none        empty slot
1     MUL      a, b        dst = sat16((a*b + 2^14) >>> 15), the rounded Q15 product
2     MULLO    a, b        dst = low 16 bits of a*b
3     MACZ     a, b        acc = a*b, sign-extended to 40 bits
4     MAC      a, b        acc = acc + a*b, wrapping at 40 bits
5     MSU      a, b        acc = acc - a*b, wrapping at 40 bits
6     RDACC    none        dst = sat16((acc + r) >>> shift), r = 2^(shift-1), 0 at shift 0
7     --       none        reserved, executes as NOP
====  =======  ==========  =============================================================

The sum acc + r of RDACC is formed at 41 bits, so it never wraps. The
accumulators are not reset, so a program starts an accumulation with MACZ.

The ALU opcodes are listed below. The shift count n is imm[3:0].

====  =======  ==========  =============================================================
Code  Name     Sources     Effect per lane
====  =======  ==========  =============================================================
0     NOP      none        empty slot, result 0
1     ADD      a, b        a + b, wrapping
2     SUB      a, b        a - b, wrapping
3     ADDS     a, b        sat16(a + b)
4     SUBS     a, b        sat16(a - b)
5     SHL      a           a << n
6     SHRA     a           a >>> n, arithmetic
7     SHRL     a           a >> n, logical
8     SAT      a           a clamped to [-2^n, 2^n - 1]
9     SEL      a, b        imm[i] ? a : b in lane i
10    MIN      a, b        signed minimum
11    MAX      a, b        signed maximum
12    MOV      a           a
13    MOVI     none        imm in every lane
14    ADDI     a           a + imm, wrapping
15    --       none        reserved, executes as NOP, result 0
====  =======  ==========  =============================================================

Only used sources count for hazards, bank reads and the read-cycle count K. An
ALU destination in another cluster makes the operation a copy, written there
under the ALU lane mask, and the source cluster writes nothing. The stream-out
flag emits the full 128-bit ALU result as the cluster's quarter whatever the lane
mask. The stream-in slot writes quarter k of the popped beat to ``op_sin_dst`` of
cluster k under ``op_sin_mask``.

Cluster Ports
=============

The cluster ports are listed below. Every port is on ``clk``. Every input is
registered inside the cluster except ``copy_rx_``, which feeds the bypass
directly, ``srst``, which drives the synchronous resets directly, and
``test_mode`` and ``scan_en``. The port budgets are given in the specification
(section 13).

The four clusters are identical and do not know their index, so the copy
destination on ``op_alu_dst`` and ``copy_tx_dst`` is relative, (destination -
source) mod 4, and 0 is a local write. The top's switch adds the source index
back. ``copy_rx_dst`` carries only the landing bit and the register.

=====================  ====  =====  =====  ==============================================================
Port                   Dir.  Width  Edge   Meaning
=====================  ====  =====  =====  ==============================================================
``clk``                in    1      N      core clock
``srst``               in    1      N      synchronous reset from a top register, active high
``op_valid``           in    1      N      bundle present, 0 = bubble
``op_reads``           in    2      N      K - 1
``op_mac_op``          in    3      N      MAC opcode
``op_mac_dst``         in    7      N      MAC destination register
``op_mac_src_a``       in    8      N      {landing, reg[6:0]}, landing = take the slot's landing operand
``op_mac_src_b``       in    8      N      {landing, reg[6:0]}
``op_mac_shift``       in    5      N      read-out shift
``op_mac_mask``        in    8      N      MAC lane mask
``op_mac_wdelay``      in    2      N      write delay, always 0
``op_alu_op``          in    4      N      ALU opcode
``op_alu_dst``         in    10     N      {relative cluster[1:0], landing, reg[6:0]}, landing: reg[1:0] = slot
``op_alu_src_a``       in    8      N      {landing, reg[6:0]}
``op_alu_src_b``       in    8      N      {landing, reg[6:0]}
``op_alu_imm``         in    16     N      immediate
``op_alu_sout``        in    1      N      stream-out flag
``op_alu_mask``        in    8      N      ALU lane mask
``op_alu_wdelay``      in    2      N      write delay, 0 to 1 cycle (0 to 2 at ``MAC_LANES`` = 4)
``op_sin_en``          in    1      N      stream-in slot present
``op_sin_dst``         in    7      N      stream-in destination register
``op_sin_mask``        in    8      N      stream-in lane mask
``op_sin_wdelay``      in    2      N      write delay, 0 to 2 cycles (0 to 3 at ``MAC_LANES`` = 4)
``sin_data``           in    128    W      quarter, valid in the Q cycle of a bundle with ``op_sin_en``
``sout_valid``         out   1      E      T1 register, 1 while ``sout_data`` holds a new quarter
``sout_data``          out   128    E      T1 register
``copy_tx_dst``        out   10     E      {relative cluster[1:0], landing, reg[6:0]} of the send register
``copy_tx_mask``       out   8      E      lane mask of the send register
``copy_tx_data``       out   136    E      data with parity of the send register
``copy_rx_valid``      in    1      E      from the switch register
``copy_rx_dst``        in    8      E      {landing, reg[6:0]}
``copy_rx_mask``       in    8      E      lane mask
``copy_rx_data``       in    136    E      data with parity
``cfg_parity_err``     out   4      N      sticky parity error, one bit per bank
``cfg_parity_clear``   in    4      N      one-cycle pulse clears the bank's bit
``cfg_parity_inject``  in    1      N      while 1, lane 0 of every bank write has inverted parity
``bist_mode``          in    1      N      BIST muxes select the engine
``bist_start``         in    1      N      one-cycle pulse
``bist_done``          out   1      N      the March has ended, until the next start or ``srst``
``bist_fail``          out   12     N      sticky, bank b macro m at bit 3b + m
``test_mode``          in    1      N      test mode
``scan_en``            in    1      N      scan shift enable
``scan_in``            in    11     N      chain inputs
``scan_out``           out   11     N      chain outputs, 0 in RTL
=====================  ====  =====  =====  ==============================================================

The send register has no valid bit. It holds the last copy that the cluster
loaded, and Q steers the switch to take it in the cycle that Q reserved.

Ring
====

The ring links are valid/ready, and a packet moves in a cycle in which valid and
ready are both 1. The commands are listed below.

====  ==================
Cmd   Packet
====  ==================
0     read request
1     write request
2     response, ok
3     response, error
====  ==================

The node has one register stage. It claims a request (command 0 or 1) whose
address has addr[15:8] = 0xA0, and passes every other packet unchanged. A claimed
request is performed in the core domain through a four-phase handshake and is
replaced by its response, with the same address. An ok response carries the read
data or, for a write, the write data. An error response carries the request's
data unchanged. The response is an error while the core domain is in reset and
for an address in the window that is not a register. While a claimed request is
in the node, ``ring_in_ready`` is 0, so packets never pass one another.
``ring_in_ready`` is also 0 in the cycle after every packet taken, so the node
passes at most one packet every two ``ring_clk`` cycles. ``ring_out_cmd`` is
reset to 0, and ``ring_out_addr`` and ``ring_out_data`` are not reset and hold
meaning only while ``ring_out_valid`` is 1.

The registers are listed below. Bits not listed read 0 and ignore writes.

==========  ==================  =======  ====================================================
Address     Name                Access   Bits
==========  ==================  =======  ====================================================
0xA000      ``ID``              RO       32'h5646_0001, writes are ignored and answered ok
0xA004      ``PARITY_STATUS``   RO, W1C  bit 4k + b: sticky parity error of cluster k bank b
0xA008      ``PARITY_INJECT``   RW       bit k: parity injection in cluster k (bits 3:0)
==========  ==================  =======  ====================================================

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. Data registers shift least significant bit first. After ``trst_n`` rises,
the controller stays in Test-Logic-Reset for two rising edges of ``tck``,
whatever ``tms`` is, and leaves it on the first ``tms`` = 0 after them. The
instructions are listed below, and every code not listed selects BYPASS.

========  ===============  ======  ========================================================
Code      Instruction      Bits    Data register
========  ===============  ======  ========================================================
0001      ``IDCODE``       32      captures 32'h0564_6001, the instruction after reset
0010      ``BIST_CTRL``    1       captures the request, Update-DR writes it
0011      ``BIST_STATUS``  58      captures {running, done, fail[55:0]}, read only
1111      ``BYPASS``       1       captures 0
========  ===============  ======  ========================================================

The BIST request is a level in the TAP domain. Update-DR of ``BIST_CTRL`` writes
it at the falling edge of ``tck``, so a run starts also while ``tck`` stays low
after that edge. Test-Logic-Reset clears it, and a capture of ``BIST_CTRL``
returns its current level. The controller starts a run when the request rises, and also when it finds
the request at 1 after a core reset. It aborts a running run when the request
returns to 0, and another run needs the request written 0 and then 1.
``running`` is 1 from the start of a run until the buffers have been cleared
after its end or abort. ``done`` rises in the same cycle as ``running`` falls
after a completed run, and stays 1 until the next run starts or a core reset. An
aborted run leaves ``done`` at 0. ``running`` and ``done`` reach ``tck`` through
synchronizers of their own, so one capture at the end of a run may show both at 0
or both at 1, and software polls ``done``. Fail bit 12k + m is cluster k macro m
(bank m div 3), and bits 48 to 55 are the buffer macros 0 to 7. The fail bits
read 0 while the synchronized ``done`` is 0.

Outcomes
========

The outcome of every case in which requests meet on one address or resource is
given below.

==========================================  =================================================================
Case                                        Outcome
==========================================  =================================================================
Register read and written by one bundle     The read sees the old value.
Register written by two slots of a bundle   Lane by lane, MAC first, then ALU, then stream-in, so the
                                            stream-in lanes win over the ALU lanes and those over the MAC lanes.
Two writes to one bank in one cycle         Never occur. The later slots of one bundle wait 1 or 2 cycles
                                            (1 to 3 at ``MAC_LANES`` = 4) in holding registers, and Q holds
                                            a bundle whose write cycles are reserved. The result is that of
                                            program order.
Two copies of one bundle to one cluster     Both are written, in consecutive switch cycles in ascending
                                            source cluster. A copy waits in its send register at most 3
                                            cycles (4 at ``MAC_LANES`` = 4). For one register the highest
                                            source cluster's lanes win, and every copy is written after
                                            the destination cluster's own writes of that bundle.
Copy, then a later write of that register   Program order. Q holds the later bundle until its write lands
                                            after the copy.
Read during write on a macro row            The macro returns the old word. The bypass supplies the new
                                            value from the held write port inputs, so the reader sees the
                                            newest write.
Stream-in pop not taken by every cluster    One beat is popped. Clusters with ``op_sin_en`` write their
                                            quarter, and the other quarters are dropped.
Stream-out beat with missing quarters       One beat is emitted, with zero in the quarter of every cluster
                                            without the flag.
Stream-out flag in a bundle with K > 1      All quarters leave in one beat, K - 1 cycles later than at K = 1.
Ring access during a core reset             Error response (cmd 3), data unchanged, no register changed.
                                            An access that the core performed just before the reset
                                            asserted may be answered ok, and a read then returns the
                                            value from before the reset. The specification (section 6.2)
                                            gives the window after it.
Ring access during BIST                     Performed normally. BIST changes no ring register.
Ring W1C of a bit set in the same cycle     The bit stays set.
Ring request while another is in the node   Not taken (``ring_in_ready`` = 0) until the first response is
                                            sent.
Ring reset with an access in flight         No response. A write takes effect in the core whole or not at
                                            all.
TAP access during a core reset              Performed normally. ``BIST_STATUS`` captures zeros, and a
                                            request written 1 starts BIST when the core reset ends.
``BIST_CTRL`` written 1 while running       No effect.
Core reset during BIST                      The run is aborted. It starts again after the reset if the
                                            request is still 1.
TAP reset during BIST                       The request is cleared and the run is aborted.
TAP reset after the falling edge of         The request is 1 from that edge until the reset. A run starts
Update-DR that writes ``BIST_CTRL`` = 1     if that lasts two ``clk`` cycles, and is then aborted.
``PARITY_INJECT`` write, bundles in flight  Order free. A test keeps 12 idle cycles between the write and
                                            the bundles that it is meant to affect.
Transfer in the first cycle after reset     Taken when ``op_stall`` is 0 in that cycle.
==========================================  =================================================================
