# ==============================================================================
# floorplan.tcl : top outline, cluster column, buffer macros, pins, grid
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set clusters [block_insts $cluster_master]
if {[llength $clusters] != 4} {
  error "expected 4 cluster instances, found [llength $clusters]"
}
set cluster_lib    [[lindex $clusters 0] getMaster]
set cluster_width  [microns [$cluster_lib getWidth]]
set cluster_height [microns [$cluster_lib getHeight]]
set channel        [expr {$channel_rows * $row_height}]

set core_height [expr {($north_rows + $south_rows) * $row_height + 4 * $cluster_height + 3 * $channel}]
set column_width [expr {$west_strip + $cluster_width + $east_strip}]
set core_width [expr {max($column_width, ($core_height + 2 * $die_margin_y) / $aspect - 2 * $die_margin_x)}]
set core_width [snap_up $core_width $site_width]
set widening [snap [expr {($core_width - $column_width) / 2}] $site_width]
set west_strip [expr {$west_strip + $widening}]

set core_x     $die_margin_x
set core_y     $die_margin_y
set die_width  [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

puts [format "outline: die %.3f x %.3f um, cluster %.3f x %.3f um, west strip %.3f um" \
  $die_width $die_height $cluster_width $cluster_height $west_strip]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Cluster column
# ------------------------------------------------------------------------------
# Cluster 0 stands at the north, under the north strip. Each cluster's
# origin is snapped to the common multiple of the M4 to M7 track pitches,
# because both levels start their tracks at the same offsets, so that its
# pins lie on the top's tracks.
set cluster_x [snap [expr {$core_x + $west_strip}] $cluster_grid]
set cluster_y {}
set index 0
foreach inst $clusters {
  set y [expr {$core_y + $core_height - $north_rows * $row_height \
    - ($index + 1) * $cluster_height - $index * $channel}]
  set y [snap $y $cluster_grid]
  lappend cluster_y $y
  place_macro -macro_name [$inst getName] -location [list $cluster_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "cluster %d at %.3f %.3f: %s" $index $cluster_x $y [$inst getName]]
  incr index
}

# ------------------------------------------------------------------------------
# Stream buffer macros
# ------------------------------------------------------------------------------
set macros [block_insts $macro_pattern]
if {[llength $macros] != 8} {
  error "expected 8 stream buffer macros, found [llength $macros]"
}
set macro_height [snap_up [microns [[[lindex $macros 0] getMaster] getHeight]] $row_height]

# Macro 2k stands above the middle of cluster k and macro 2k+1 below it.
set macro_x [expr {$core_x + $buffer_west}]
set index 0
foreach inst $macros {
  set cluster [expr {$index / 2}]
  set middle [expr {[lindex $cluster_y $cluster] + $cluster_height / 2 - $core_y}]
  set y [expr {$core_y + [snap $middle $row_height] - ($index % 2) * $macro_height}]
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation MY
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "buffer macro %d at %.3f %.3f MY: %s" $index [microns $x] [microns $y] [$inst getName]]
  incr index
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# The halo over the channels leaves them without rows.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $cluster_halo_y

source $flow_dir/vexec/pins.tcl

# ------------------------------------------------------------------------------
# TAP region
# ------------------------------------------------------------------------------
# The TAP's data register bits followed their BIST connections down both side
# strips, up to 130 um from the tck pin, and tck's tree took 332.6 ps to
# reach them (V28, own clock tree check). The TAP is held in a region at the
# north edge, centered on the tck pin, where other cells may also stand.
if {[llength $tap_region_size]} {
  lassign $tap_region_size region_width region_height
  set pin_box [[$block findBTerm $tap_clock_port] getBBox]
  set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core [$block getCoreArea]
  set x0 [expr {max([$core xMin], $center_x - [dbu [expr {$region_width / 2.0}]])}]
  set x1 [expr {min([$core xMax], $x0 + [dbu $region_width])}]
  set y1 [$core yMax]
  set y0 [expr {$y1 - [dbu $region_height]}]
  set region [odb::dbRegion_create $block tap_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region tap_group]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $tap_region_insts {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "tap region: %d cells in %.2f %.2f %.2f %.2f" $members \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# ------------------------------------------------------------------------------
# BIST controller region
# ------------------------------------------------------------------------------
# The BIST controller ANDs the clusters' done pins into the load enable of its
# 56 status registers, which capture the clusters' fail pins. Left to the
# placer, the controller went to the north edge in V55 and its status
# registers to the side strips, so that cluster 3's done crossed the die to
# the north and back down (-49.3 ps of setup at sign-off). The controller's
# registers are held in a region against one side of the core, centered on
# the middle of the cluster column, so that every cluster's BIST pins lie at
# most half the column away from it.
if {[llength $bist_region_size]} {
  lassign $bist_region_size region_width region_height
  set core [$block getCoreArea]
  set column_y [lsort -integer [lmap inst $clusters {lindex [$inst getLocation] 1}]]
  set middle_y [expr {([lindex $column_y 0] + [lindex $column_y end] + [dbu $cluster_height]) / 2}]
  if {$bist_region_side eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + [dbu $region_width]}]
  } elseif {$bist_region_side eq "east"} {
    set x1 [$core xMax]
    set x0 [expr {$x1 - [dbu $region_width]}]
  } else {
    error "bist_region_side must be west or east, not $bist_region_side"
  }
  set y0 [expr {$middle_y - [dbu [expr {$region_height / 2.0}]]}]
  set y1 [expr {$y0 + [dbu $region_height]}]
  set region [odb::dbRegion_create $block bist_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region bist_group]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $bist_region_insts {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no cell matches $bist_region_insts for the BIST region"
  }
  puts [format "bist region: %d cells in %.2f %.2f %.2f %.2f" $members \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# ------------------------------------------------------------------------------
# Power grid and scan flops
# ------------------------------------------------------------------------------
source $flow_dir/vexec/pdn.tcl
source $flow_dir/common/scan_swap.tcl

save_stage 1_floorplan
write_figures 1_floorplan
