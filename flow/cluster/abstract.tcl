# ==============================================================================
# abstract.tcl : cluster LEF and timing views for the top
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# Behind the tree the parasitics are already in, from the stage's extraction
# or estimated from its placement.
if {![info exists ::clock_tree_built]} {
  estimate_parasitics -placement
}

if {[llength $corners] == 1} {
  write_timing_model -corner $corners -library_name cluster_$corners \
    $out_dir/cluster_$corners.lib
} else {
  write_abstract_lef -bloat_occupied_layers $out_dir/cluster.lef
}
