# ============================================================================
# vexec_bist.sdc : block top constraints, memory BIST at 900 MHz
# ============================================================================
set sdc_mode bist
source constraints/vexec.sdc
