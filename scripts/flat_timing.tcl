# ==============================================================================
# flat_timing.tcl : whole-block timing across the cluster boundary
# ==============================================================================
# Run in a timer that takes OpenSTA's commands, from the repository root,
# with MODE (func, shift, capture, bist), CORNER (SS or FF), TOP_NETLIST,
# TOP_SPEF, CLUSTER_NETLIST, CLUSTER_SPEF and REPORT set. Every cluster instance is read flat from the cluster's own
# netlist and parasitics, so the paths that cross a partition edge are timed
# end to end instead of through the cluster's timing view.

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
set mode         $::env(MODE)
set report       $::env(REPORT)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
foreach vt {L R SL} flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vexec

read_spef $::env(TOP_SPEF)
foreach index {0 1 2 3} {
  read_spef -path u_cluster$index $::env(CLUSTER_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints and reports
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
source constraints/vexec_$mode.sdc
set_propagated_clock [all_clocks]

set check [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $report w]
puts $out "mode $mode corner $corner check $check"
close $out
report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded >> $report
report_worst_slack -$check >> $report
report_tns -$check >> $report
