# ============================================================================
# vexec.toml : sign-off of the block top
# ============================================================================
include = ["signoff/vexec.limits.toml", "signoff/vexec_power_sources.toml"]
design = "designs/vexec.json"
patience = 3

# The layout folders; -D layout=FOLDER and -D cluster_views=FOLDER point at
# other runs of the flow.
[vars]
layout        = "build/layout/vexec"
cluster_views = "build/layout/cluster"

[files]
synth = "build/synth/vexec/vexec.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/vexec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vexec_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vexec_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vexec_bist.sdc"]

# ---------------------------------------------------------------- port budgets
# Scan ports outside scan shift, where the chains that pass through the
# clusters are timed like the north interface.
[[timing.port]]
name      = ["test_mode", "scan_en"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.445]

# scan_in is driven only in shift; elsewhere it keeps the same share as scan_out.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.1]

# scan_out is sampled only in shift; elsewhere the chains' last flops keep the period.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.1]

# ---------------------------------------------------------------- macros
# The register-file macros are read from run-time copies of the kit's views
# without its placeholder power (make macro-views), so that power.macro_mw,
# the specification's fixed power of each macro, is the whole of it.
[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# Inside the hardened cluster; named here too, as every level that holds it must.
[[macro]]
name  = "fakeregfile_32x46"
lib   = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "cluster"
lef  = "$cluster_views/cluster.lef"
gds  = "$cluster_views/cluster.gds"
lib  = { slow = "$cluster_views/cluster_ss.lib", typical = "$cluster_views/cluster_tt.lib", fast = "$cluster_views/cluster_ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after global placement: the RTL passes the clusters' scan_in bits only through their entry lockup latches, leaves the top's scan_in bits unread and holds scan_out low"

# ---------------------------------------------------------------- crossings
# Test mode passes the reset ports straight to the reset pins, so the
# synchronizer scheme holds in the functional modes only.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset wrapper bypasses its synchronizer and the tester drives the resets"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n", "trst_n"]
reason = "each reset is asserted at once and released through a two-flop synchronizer in its own domain, and the core reset through a second one clocked by ring_clk for the ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_ctrl.status_done", "u_bist_ctrl.status_running", "u_ring_node.access_request", "u_ring_regs.access_acknowledge", "u_tap_ctrl.bist_request"]
reason = "BIST status into tck, the ring request into clk, its acknowledge back into ring_clk and the BIST request into clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_ctrl.status_fail"]
to     = ["u_tap_ctrl.dr_shift"]
reason = "the fail bits are captured only while the synchronized done is high, and change only while done is low"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write", "u_ring_node.ring_out_addr", "u_ring_node.ring_out_data"]
to     = ["u_ring_regs.access_rdata", "u_ring_regs.cfg_parity_clear", "u_ring_regs.cfg_parity_inject"]
reason = "the write flag, address and write data have no reset and are loaded only when the node takes a packet, a ring_clk edge before its request rises; a ring reset leaves them unchanged, and the next packet is taken no sooner than two ring_clk periods after the request falls, later than the three clk edges in which the synchronized request follows it, so they stand still while the synchronized request is high; a read's data is replaced at its answer, where the write flag is 0 and no register decodes the write data"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.access_rdata"]
to     = ["u_ring_node.ring_out_data"]
reason = "the read data stands still while the synchronized acknowledge is high, and the ring node loads it only then"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["scan_lockup_cluster*"]
modes  = ["func", "capture", "bist"]
reason = "the tester drives scan_in only in shift, where it is timed against clk; in the other modes its paths are false, and each entry latch feeds only its cluster's scan_in pin, whose flops take SI only while scan_en is 1"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains where a chain passes between clk and ring_clk or between a cluster and the top"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "bist_ctrl"
text   = ["default: begin"]
reason = "the sequencer has seven states in three bits and is only ever loaded with one of them, so no input leads to the eighth code"

[[coverage.exclude]]
module = "ring_regs"
text   = ["default: access_rdata"]
reason = "the ring node refuses every window address but 0xA000, 0xA004 and 0xA008, so register index 3 never reaches the registers"
