# ============================================================================
# cluster_bist.sdc : cluster constraints, memory BIST at 900 MHz
# ============================================================================
set sdc_mode bist
source constraints/cluster.sdc
