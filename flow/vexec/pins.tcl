# ==============================================================================
# pins.tcl : top pins by edge, stream quarters level with their cluster
# ==============================================================================

source $flow_dir/common/pins.tcl

# Quarter k of each stream bus stands level with cluster k.
set clusters [block_insts $cluster_master]
foreach {bus quarter_bits} $quarter_buses {
  set edge [expr {[ports_in_list $bus $pins_west] ? "left" : "right"}]
  set index 0
  foreach inst $clusters {
    set box [$inst getBBox]
    set names {}
    foreach name [ports_matching [list "$bus\\\[*\\\]"]] {
      regexp {\[(\d+)\]$} $name -> bit
      if {$bit / $quarter_bits == $index} {
        lappend names $name
      }
    }
    set_io_pin_constraint -pin_names $names \
      -region [format "%s:%.3f-%.3f" $edge [microns [$box yMin]] [microns [$box yMax]]]
    lappend constrained_pins {*}$names
    incr index
  }
}

constrain_edge_pins left   $pins_west
constrain_edge_pins right  $pins_east
constrain_edge_pins top    $pins_north
constrain_edge_pins bottom $pins_south
check_pins_constrained

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
