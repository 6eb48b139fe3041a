# ==============================================================================
# paths.tcl : worst paths of the top's interfaces at one stage
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set stage [file rootname [file tail $::env(STAGE_IN)]]
if {![info exists ::env(STAGE_SPEF)]} {
  estimate_parasitics -placement
}

set report_file $out_dir/${stage}_paths.rpt
set summary_file $out_dir/${stage}_paths.figures
file delete -force $report_file
set summary [open $summary_file w]

# One line of slack in the summary, the full path in the report
proc report_interface {name args} {
  global report_file summary
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {$paths eq ""} {
    puts $summary [format "%-24s no path" $name]
    return
  }
  set path [lindex $paths 0]
  puts $summary [format "%-24s %8.1f ps  %s -> %s" $name \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  set stream [open $report_file a]
  puts $stream "==== $name"
  close $stream
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 {*}$args >> $report_file
}

# ------------------------------------------------------------------------------
# Issue to each cluster
# ------------------------------------------------------------------------------
# The cluster's view times its own part, from the op_ pin to the D register,
# as the setup of the pin, so these paths are the flat issue paths.
foreach cluster [block_insts $cluster_master] {
  set name [$cluster getName]
  report_interface "issue $name" -to [get_pins $name/op_*]
}

# ------------------------------------------------------------------------------
# Copy switch
# ------------------------------------------------------------------------------
foreach cluster [block_insts $cluster_master] {
  set name [$cluster getName]
  report_interface "copy T1 $name" -through [get_pins $name/copy_tx_*]
}
foreach cluster [block_insts $cluster_master] {
  set name [$cluster getName]
  report_interface "copy R $name" -to [get_pins $name/copy_rx_*]
}

# ------------------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------------------
report_interface "sout_ready" -from [get_ports sout_ready]
report_interface "sin to registers" -from [get_ports {sin_valid sin_data*}]
set macro_inputs [get_pins -of_objects [get_cells [lmap inst [block_insts $macro_pattern] {$inst getName}]] \
  -filter "direction == input"]
report_interface "stream buffer write" -to $macro_inputs
report_interface "stream buffer read" -from [get_cells [lmap inst [block_insts $macro_pattern] {$inst getName}]]
foreach cluster [block_insts $cluster_master] {
  set name [$cluster getName]
  report_interface "sin $name" -to [get_pins $name/sin_*]
}

# ------------------------------------------------------------------------------
# Whole level
# ------------------------------------------------------------------------------
# The flow constraints leave test_mode and scan_en free, so their paths to
# every reset pin and scan enable are timed here and in no sign-off mode.
report_interface "worst"
report_interface "worst from registers" -from [all_registers]
close $summary
puts [read [open $summary_file]]
