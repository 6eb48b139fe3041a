# ============================================================================
# cluster_func.sdc : cluster constraints, functional operation at 900 MHz
# ============================================================================
set sdc_mode func
source constraints/cluster.sdc
