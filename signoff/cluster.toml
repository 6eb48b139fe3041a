# ============================================================================
# cluster.toml : sign-off of the cluster partition
# ============================================================================
include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"
patience = 2

# The layout folder; -D layout=FOLDER points at another run of the flow.
[vars]
layout = "build/layout/cluster"

[files]
synth = "build/synth/cluster/cluster.v"
def   = "$layout/5_eco.def"
gds   = "$layout/cluster.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/cluster_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/cluster_bist.sdc"]

# ---------------------------------------------------------------- port budgets
# Outside share of each cluster interface; the derivation stands in
# constraints/cluster.sdc.
[[timing.port]]
name      = ["op_*", "cfg_parity_clear*", "cfg_parity_inject", "bist_mode", "bist_start"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.920]

[[timing.port]]
name      = ["sin_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.763]

[[timing.port]]
name      = ["copy_rx_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.396]

[[timing.port]]
name      = ["srst"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.658]

[[timing.port]]
name      = ["test_mode", "scan_en"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.553]

[[timing.port]]
name      = ["sout_*", "copy_tx_*", "cfg_parity_err*", "bist_done", "bist_fail*"]
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.920]

# The chains only shift in shift mode; elsewhere the scan ports keep nearly
# the whole period (the sign-off command wants a budget above 0).
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ---------------------------------------------------------------- macros
# The register-file macros are read from run-time copies of the kit's views
# without its placeholder power (make macro-views), so that power.macro_mw,
# the specification's fixed power of each macro, is the whole of it.
[[macro]]
name  = "fakeregfile_32x46"
lib   = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

# The stream buffer lies in the rest of the design that the testbench runs.
[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL leaves scan_in unread and scan_out low"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["op_mac_wdelay", "test_mode"]
reason = "the MAC slot is first in a bundle's write order and is never delayed, so op_mac_wdelay is always 0 and only an assertion reads it; the cluster has no asynchronous reset or clock mux for test_mode to act on, and its clock gates take scan_en"
