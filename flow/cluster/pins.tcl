# ==============================================================================
# pins.tcl : cluster pins by edge and lane
# ==============================================================================

source $flow_dir/common/pins.tcl

# The lanes share the height of the macro bands.
set lane_bottom 1e9
set lane_top   -1e9
foreach inst [block_insts $macro_pattern] {
  set box [$inst getBBox]
  set lane_bottom [expr {min($lane_bottom, [microns [$box yMin]])}]
  set lane_top    [expr {max($lane_top, [microns [$box yMax]])}]
}
set lane_height [expr {($lane_top - $lane_bottom) / $lanes}]

constrain_lane_pins $lane_buses $lanes $lane_bottom $lane_height
constrain_edge_pins left   $pins_west
constrain_edge_pins right  $pins_east
constrain_edge_pins top    $pins_north
check_pins_constrained

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layer_ver \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
