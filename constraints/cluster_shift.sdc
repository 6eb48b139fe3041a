# ============================================================================
# cluster_shift.sdc : cluster constraints, scan shift at 100 MHz
# ============================================================================
set sdc_mode shift
source constraints/cluster.sdc
