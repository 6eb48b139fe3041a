# ============================================================================
# cluster_flow.sdc : cluster constraints, layout flow, test controls left free
# ============================================================================
set sdc_mode flow
source constraints/cluster.sdc
