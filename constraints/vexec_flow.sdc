# ============================================================================
# vexec_flow.sdc : block top constraints, layout flow, test controls left free
# ============================================================================
set sdc_mode flow
source constraints/vexec.sdc
