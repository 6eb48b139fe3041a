# ============================================================================
# cluster_capture.sdc : cluster constraints, scan capture at 900 MHz
# ============================================================================
set sdc_mode capture
source constraints/cluster.sdc
