# ============================================================================
# vexec_capture.sdc : block top constraints, scan capture at 900 MHz
# ============================================================================
set sdc_mode capture
source constraints/vexec.sdc
