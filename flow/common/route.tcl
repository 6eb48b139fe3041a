# ==============================================================================
# route.tcl : global and detailed routing
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
file delete -force $out_dir/4_route_congestion.rpt
global_route -congestion_report_file $out_dir/4_route_congestion.rpt -verbose

# The constraints are read again, so that the port budgets count from the
# mean clock arrival with the routed clock nets.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

global_route -start_incremental
# At the top, design repair on global routes buffered nearly every net that
# crosses the clusters (18,215 nets, 19,195 buffers in V11) and the global
# route then overflowed, so the top leaves it to the placement stage.
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin 0
if {$route_hold_repair} {
  repair_hold -hold_margin $hold_margin_ps
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# The routing is judged here, before the detailed route.
estimate_parasitics -global_routing
write_figures 4_route_global global
write_overflow 4_route_global $out_dir/4_route_congestion.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing there;
# it stays for other kits and for the top.
repair_antennas

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
detailed_route -output_drc $out_dir/4_route_drc.rpt -verbose 1
check_antennas

filler_placement $fill_masters
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 4_route

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
# The timer takes the extraction only from a SPEF, one read for each corner.
# The constraints are read again so that the port budgets count from the
# mean clock arrival with the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/4_route.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/4_route.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_reports 4_route
write_figures 4_route extracted
write_drc_count 4_route $out_dir/4_route_drc.rpt
write_port_clocks 4_route
write_clock_tree_report
