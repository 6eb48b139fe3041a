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

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_route -end_incremental

# ASAP7's technology LEF has no antenna rules, so this finds nothing there;
# it stays for other kits and for the top.
repair_antennas

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $out_dir/4_route_drc.rpt -verbose 1
check_antennas

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 4_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/4_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out_dir/4_route_hold.rpt
report_clock_skew -digits 1 > $out_dir/4_route_skew.rpt
report_design_area

write_figures 4_route extracted
set violations 0
if {[file exists $out_dir/4_route_drc.rpt]} {
  set stream [open $out_dir/4_route_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*bbox} $line]} {
      incr violations
    }
  }
  close $stream
}
set figures [open $out_dir/4_route.figures a]
puts $figures "drc_violations $violations"
close $figures
