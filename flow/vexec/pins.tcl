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

# ------------------------------------------------------------------------------
# Scan exit latches
# ------------------------------------------------------------------------------
# Once the chains are stitched, the lockup latch at the exit of each cluster
# chain is fixed beside its scan_out pin. The latch passes data from the
# falling edge, which leaves about 80 ps to the port and none for the wire
# down from the cluster's north edge.
proc free_site {row x width occupied} {
  set step [[$row getSite] getWidth]
  set left [lindex [$row getOrigin] 0]
  set right [expr {$left + [$row getSiteCount] * $step - $width}]
  set y [lindex [$row getOrigin] 1]
  set start [expr {$left + (($x - $left) / $step) * $step}]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
      if {$candidate < $left || $candidate > $right} {
        continue
      }
      set clear 1
      foreach box $occupied {
        lassign $box x0 y0 x1 y1
        if {$candidate < $x1 && $candidate + $width > $x0 && $y >= $y0 && $y < $y1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

set exit_latches {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_cluster*_out [$inst getName]]} {
    lappend exit_latches $inst
  }
}

if {$exit_latches ne {}} {
  set block [ord::get_db_block]
  set south_limit [expr {[[$block getCoreArea] yMin] + [dbu [expr {$south_rows * $row_height}]]}]
  set south_rows_list {}
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < $south_limit} {
      lappend south_rows_list [list [lindex [$row getOrigin] 1] $row]
    }
  }
  set occupied {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {[$box yMin] < $south_limit} {
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach latch $exit_latches {
    regexp {scan_lockup_cluster(\d+)_(\d+)_out} [$latch getName] -> cluster chain
    set pin [$block findBTerm "$scan_out_port\[[expr {$cluster * $cluster_chains + $chain}]\]"]
    set pin_box [$pin getBBox]
    set width [[$latch getMaster] getWidth]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set placed 0
    foreach pair [lsort -integer -index 0 $south_rows_list] {
      set row [lindex $pair 1]
      set site_x [free_site $row $x $width $occupied]
      if {$site_x ne "" && abs($site_x - $x) < [dbu 5.0]} {
        set y [lindex [$row getOrigin] 1]
        $latch setOrient [$row getOrient]
        $latch setLocation $site_x $y
        $latch setPlacementStatus FIRM
        lappend occupied [list $site_x $y [expr {$site_x + $width}] [expr {$y + [[$latch getMaster] getHeight]}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no free site for [$latch getName] beside [$pin getName]"
    }
  }
  puts "scan exit latches: [llength $exit_latches] fixed beside their pins"
}

# ------------------------------------------------------------------------------
# Scan entry latches
# ------------------------------------------------------------------------------
# The entry latch of a cluster chain also opens on the falling edge, so the
# wire from it to the cluster's scan_in pin has half a period. The channels
# have no rows, and the placer left the latches of the lower clusters between
# their pin and the scan_in port on the south edge, up to 200 um from the
# pin. Each is fixed on the free site nearest its pin. The port side is timed
# as a multicycle path.
proc nearest_free_site {rows x y width occupied} {
  set candidates {}
  foreach row $rows {
    set step [[$row getSite] getWidth]
    set left [lindex [$row getOrigin] 0]
    set right [expr {$left + [$row getSiteCount] * $step - $width}]
    set row_x [expr {max($left, min($x, $right))}]
    set distance [expr {abs($row_x - $x) + abs([lindex [$row getOrigin] 1] - $y)}]
    lappend candidates [list $distance $row $row_x]
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 19] {
    lassign $candidate distance row row_x
    set site_x [free_site $row $row_x $width $occupied]
    if {$site_x ne "" && abs($site_x - $row_x) < [dbu 5.0]} {
      return [list $row $site_x]
    }
  }
  return ""
}

# The entry latches are found by what they drive, since those of the RTL
# and those that the stitch inserts are named differently.
set entry_latches {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_master} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] &&
        [string match "$scan_in_port\\\[*" [[$iterm getMTerm] getName]]} {
      lappend entry_latches $inst
      break
    }
  }
}

if {$entry_latches ne {}} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set window [dbu 20.0]
  set fixed {}
  foreach latch $entry_latches {
    set pin ""
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      error "[$latch getName] drives no cluster pin"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set width [[$latch getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]

    set rows {}
    foreach row [$block getRows] {
      if {abs([lindex [$row getOrigin] 1] - $pin_y) < $window} {
        lappend rows $row
      }
    }
    set occupied {}
    foreach box [concat $taps $fixed] {
      if {abs([lindex $box 1] - $pin_y) < $window} {
        lappend occupied $box
      }
    }
    set site [nearest_free_site $rows $x $pin_y $width $occupied]
    if {$site eq ""} {
      error "no free site for [$latch getName] near [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    lassign $site row site_x
    set y [lindex [$row getOrigin] 1]
    $latch setOrient [$row getOrient]
    $latch setLocation $site_x $y
    $latch setPlacementStatus FIRM
    lappend fixed [list $site_x $y [expr {$site_x + $width}] [expr {$y + [[$latch getMaster] getHeight]}]]
  }
  puts "scan entry latches: [llength $entry_latches] fixed beside their cluster pins"
}
