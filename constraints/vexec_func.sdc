# ============================================================================
# vexec_func.sdc : block top constraints, functional operation at 900 MHz
# ============================================================================
set sdc_mode func
source constraints/vexec.sdc
