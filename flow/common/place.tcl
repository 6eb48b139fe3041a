# ==============================================================================
# place.tcl : placement, scan stitching and design repair
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------
# A first placement, by wire length alone, gives the flops places to order the
# chains by. The pins are then placed again next to the logic they serve.
global_placement -density $place_density

source $flow_dir/common/scan_stitch.tcl
source $flow_dir/$level/pins.tcl

# ------------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# Every port that switches gets a buffer of its own, as the electrical rules
# of sign-off ask.
buffer_ports

# The port nets are held, so that later repair cannot take the port buffers
# out again: in R18 rebuffering left copy_rx_dst[4] and copy_rx_mask[4]
# driving logic straight from their pins.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets [get_full_name $port]]
}

estimate_parasitics -placement
repair_design

# Setup is repaired here to a slack of zero, so that the placement is judged
# by what it leaves for the tree and routing to take.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_reports 2_place
save_stage 2_place
write_figures 2_place

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
# A trial global route, not saved, judges the placement. The routability
# check also finds pins without access and places that detailed routing
# cannot fill although the global route has room there.
file delete -force $out_dir/2_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $out_dir/2_place_congestion.rpt
write_overflow 2_place $out_dir/2_place_congestion.rpt

set routable [check_routability -allow_congestion -report_file $out_dir/2_place_routability.rpt]
set figures [open $out_dir/2_place.figures a]
puts $figures "routable       $routable"
close $figures
