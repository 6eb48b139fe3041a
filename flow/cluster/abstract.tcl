# ==============================================================================
# abstract.tcl : cluster LEF and timing views for the top
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# A routed stage is extracted, an earlier one estimated from its placement.
if {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

if {[llength $corners] == 1} {
  write_timing_model -corner $corners -library_name cluster_$corners \
    $out_dir/cluster_$corners.lib
} else {
  write_abstract_lef -bloat_occupied_layers $out_dir/cluster.lef
}
