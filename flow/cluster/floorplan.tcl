# ==============================================================================
# floorplan.tcl : cluster outline, macros, pins, taps, grid, scan flops
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Flops are counted at the area of their scan twins, which they become below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The utilization counts the cell area at placement, which the taps, the port
# buffers and the repair make larger than the netlist's. Rows are added until
# the top, built around four of these, is 1.2 times as tall as wide.
set placed_area [expr {$cell_area * $placed_growth}]
set core_area   [expr {($placed_area + $macro_area) / $utilization}]
set rows        [expr {3 * $band_rows + 2 * $edge_rows}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]
  set top_width   [expr {$west_strip + $core_width + 2 * $die_margin_x + $east_strip + 2 * $top_margin_x}]
  set top_height  [expr {($north_rows + $south_rows + 3 * $channel_rows) * $row_height \
    + 4 * ($core_height + 2 * $die_margin_y) + 2 * $top_margin_y}]
  if {$top_height >= $aspect * $top_width} {
    break
  }
  incr rows
}
set extra_rows [expr {$rows - 3 * $band_rows - 2 * $edge_rows}]
set gap_rows   [expr {$extra_rows / 2}]
set edge_rows  [expr {$edge_rows + ($extra_rows - 2 * $gap_rows) / 2}]
set core_x      $die_margin_x
set core_y      $die_margin_y
set die_width   [expr {$core_width + 2 * $die_margin_x}]
set die_height  [expr {$core_height + 2 * $die_margin_y}]

puts [format "outline: cells %.1f um2, %.1f um2 placed, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $placed_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Register file macros
# ------------------------------------------------------------------------------
set macros [block_insts $macro_pattern]
if {[llength $macros] != 12} {
  error "expected 12 register file macros, found [llength $macros]"
}

set macro_width [snap_up [microns [[[lindex $macros 0] getMaster] getWidth]] $site_width]
set column_x      {}
set column_orient {}
foreach side {west east} {
  set offset [set macro_$side]
  foreach {bank bank_side orient} $bank_columns {
    if {$bank_side ne $side} {
      continue
    }
    if {$side eq "west"} {
      dict set column_x $bank [expr {$core_x + $offset}]
    } else {
      dict set column_x $bank [expr {$core_x + $core_width - $offset - $macro_width}]
    }
    dict set column_orient $bank $orient
    set offset [expr {$offset + $macro_width + [set channel_$side]}]
  }
}

# Names sort bank by bank, and by part within a bank. Without -exact the
# macro moves by less than a track, so that its M4 pins lie on tracks, which
# the band pitch alone does not give. Pins between tracks have no access
# point for the router.
set index 0
foreach inst $macros {
  set bank [expr {$index / 3}]
  set part [expr {$index % 3}]
  set x [dict get $column_x $bank]
  set y [expr {$core_y + ($edge_rows + $part * ($band_rows + $gap_rows)) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $column_orient $bank]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "macro bank %d part %d at %.3f %.3f %s: %s" $bank $part [microns $x] [microns $y] \
    [dict get $column_orient $bank] [$inst getName]]
  incr index
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $flow_dir/cluster/pins.tcl

# ------------------------------------------------------------------------------
# Power grid and scan flops
# ------------------------------------------------------------------------------
source $flow_dir/cluster/pdn.tcl
source $flow_dir/common/scan_swap.tcl

save_stage 1_floorplan
write_figures 1_floorplan
