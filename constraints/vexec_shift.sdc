# ============================================================================
# vexec_shift.sdc : block top constraints, scan shift at 100 MHz
# ============================================================================
set sdc_mode shift
source constraints/vexec.sdc
