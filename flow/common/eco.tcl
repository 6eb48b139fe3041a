# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]

# The ECO's steps are balance (port buffers and block clock pins) and
# repair. A level can run them in two passes, so that the repair sees the
# balanced clock pins on extracted wires: a pin net that loses or gains a
# delay buffer is otherwise estimated, and in V41 it read the cluster's
# clock 13 ps late, so that hold from that cluster missed by 2.9 ps once
# extracted.
set stage 5_eco
if {[info exists ::env(STAGE_NAME)]} {
  set stage $::env(STAGE_NAME)
}
set eco_steps {balance repair}
if {[info exists ::env(ECO_STEPS)]} {
  set eco_steps $::env(ECO_STEPS)
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Cells as routed
# ------------------------------------------------------------------------------
# Each cell's master and place are kept, so that the nets of every cell that
# the repair adds, sizes or moves can be routed again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only the cells of failing paths change, and none moves, so that few nets
# lose their wires. The new wires can cost a path that has just met a few ps,
# which the setup margin keeps in hand.
global_route -start_incremental

# The timing-driven placement can buffer a port's net away from its pin, and
# buffer_ports then adds no buffer there, while the port nets are held from
# repair: in V28 the 44 cluster scan_in ports drove buffers up to 214 um
# away, and sign-off run S-V7 found four of those wires over the slew limit.
# At the levels that set a reach (the top), such a port gets a buffer at its
# pin here, and more along the way to a far load, and its nets are routed
# again with the rest.
if {"balance" in $eco_steps && $port_buffer_reach ne ""} {
  buffer_far_ports $port_buffer_reach $port_buffer_cell $port_buffer_span
}

# Each block's clock pin is balanced again on the routed wires: the tree's
# routes to the four cluster pins came out up to 25 ps apart from their
# estimates in V26. A pin whose block registers miss this level's mean by
# more than half a buffer gains a delay buffer, or loses the one that drives
# it, once for each whole buffer's delay. The nets that remain are routed
# again. Removal takes the delay buffer that drives the pin, so that the one
# before it drives the pin in its place.
set balanced_nets {}

# A level whose blocks have a clock feed of their own (flow/common/cts.tcl)
# may have delayed its tree at the root on the tree stage's estimates, which
# read the feed's wires slower than they are routed. One root delay buffer
# at a time is taken out, while every block could follow it by losing delay
# buffers of its own.
if {"balance" in $eco_steps && $block_clock_feed} {
  while 1 {
    set root_delays {}
    foreach inst [$block getInsts] {
      if {[string match clock_root_delay* [$inst getName]]} {
        lappend root_delays $inst
      }
    }
    if {![llength $root_delays]} {
      break
    }
    set level_mean [level_register_mean clk]
    set room 1e9
    foreach view $block_views {
      set report [dict get $view_dirs $view]/clock_tree.rpt
      foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne $view} {
          continue
        }
        foreach {pin_name clock} $block_clock_pins {
          set pin [get_pins [$inst getName]/$pin_name]
          set early [expr {$level_mean - [sink_arrival $pin] - [block_register_mean $report $clock] \
            + [block_delay_buffers $inst $pin_name] * $block_clock_step_ps}]
          set room [expr {min($room, $early)}]
        }
      }
    }
    puts [format "root delay: %d buffers, registers %.1f ps, blocks could come %.1f ps earlier" \
      [llength $root_delays] $level_mean $room]
    if {$room < 1.5 * $block_clock_step_ps} {
      break
    }

    # The last buffer of the chain, the one that drives the tree's root
    foreach inst $root_delays {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_root_delay* [[$iterm getInst] getName]]} {
          set last $inst
        }
      }
    }
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    puts "root delay: [$last getName] taken out"
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    dict set balanced_nets [$input_net getName] $input_net
  }
}

foreach view [expr {"balance" in $eco_steps ? $block_views : {}}] {
  set report [dict get $view_dirs $view]/clock_tree.rpt
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] ne $view} {
      continue
    }
    foreach {pin_name clock} $block_clock_pins {
      set pin [get_pins [$inst getName]/$pin_name]
      set iterm [$inst findITerm $pin_name]
      set load_pin $pin

      # A fed pin's delay buffers stand ahead of its feed driver
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal] && [string match clock_feed_* [[$candidate getInst] getName]]} {
          set iterm [[$candidate getInst] findITerm A]
          set load_pin [get_pins [[$candidate getInst] getName]/A]
        }
      }
      set block_mean [block_register_mean $report $clock]
      set level_mean [level_register_mean $clock]
      set pin_arrival [sink_arrival $pin]
      set shortfall [expr {$level_mean - $pin_arrival - $block_mean}]
      set steps [expr {int(round($shortfall / $block_clock_step_ps))}]
      set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_${pin_name}_delay
      for {set step 0} {$step < $steps} {incr step} {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $block_clock_buffer -load_pins $load_pin \
          -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
        [$iterm getNet] setSigType CLOCK
      }
      for {set step 0} {$step > $steps} {incr step -1} {
        set pin_net [$iterm getNet]
        set driver ""
        foreach candidate [$pin_net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $block_clock_buffer ||
            ![string match ${name}* [$driver getName]] || [llength [$pin_net getITerms]] != 2} {
          puts "block clock: [$inst getName]/$pin_name has no more delay buffers to remove"
          break
        }
        set input_net [[$driver findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $pin_net
        $iterm connect $input_net
        dict set balanced_nets [$input_net getName] $input_net
      }
      puts [format "block clock: %s/%s %+d buffers for %.1f ps, pin %.1f ps, registers %.1f ps against %.1f ps" \
        [$inst getName] $pin_name $steps $shortfall $pin_arrival [expr {$pin_arrival + $block_mean}] $level_mean]

      # A whole buffer leaves the block's registers up to half its delay off
      # this level's mean, which in V46 added 12 ps to the clock's skew. The
      # delay buffers next to the pin then take the size and threshold
      # voltage that bring them nearest.
      set chain {}
      set net [$iterm getNet]
      while {[llength $chain] < $block_clock_trim_depth} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![string match ${name}* [$driver getName]]} {
          break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      }
      foreach buffer $chain {
        set cell [get_cells [$buffer getName]]
        set best [[$buffer getMaster] getName]
        set best_error [expr {abs($level_mean - [sink_arrival $pin] - $block_mean)}]
        foreach master $block_clock_trim_cells {
          replace_cell $cell [get_lib_cells */$master]
          set error [expr {abs($level_mean - [sink_arrival $pin] - $block_mean)}]
          if {$error < $best_error} {
            set best $master
            set best_error $error
          }
        }
        replace_cell $cell [get_lib_cells */$best]
      }
      set pin_arrival [sink_arrival $pin]
      puts [format "block clock: %s/%s trimmed, pin %.1f ps, registers %.1f ps against %.1f ps" \
        [$inst getName] $pin_name $pin_arrival [expr {$pin_arrival + $block_mean}] $level_mean]
    }
  }
}

if {"repair" in $eco_steps && $hold_trim_guard_ps ne ""} {
  # Hold cells put in on the earlier stages' estimates can pad paths that
  # meet hold without them on the extracted wires. One is taken out wherever
  # the hold slack through it, less its own delay, keeps the margin and a
  # guard, one cell at a time, so that a chain loses only what its endpoint
  # can spare. The hold repair below mends any endpoint that the estimate of
  # a rejoined net misses.
  set trimmed 0
  set hold_names [lmap inst [$block getInsts] {
    expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  foreach name $hold_names {
    set input_pin [get_pins $name/A]
    set output_pin [get_pins $name/Y]
    set slack [get_property $output_pin slack_min]
    set delay [expr {max([get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise],
                         [get_property $output_pin arrival_min_fall] - [get_property $input_pin arrival_min_fall])}]
    if {$slack - $delay < $hold_margin_ps + $hold_trim_guard_ps} {
      continue
    }
    set inst [$block findInst $name]
    set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    remove_buffers $name
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set balanced_nets $net_name $net
      }
    }
    incr trimmed
  }
  puts "eco: $trimmed of [llength $hold_names] hold cells taken out"
}

if {"repair" in $eco_steps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -few_cells -skip_size_down \
    -skip_cell_moves -skip_placing_again
  repair_hold -hold_margin $hold_margin_ps -skip_cell_moves -skip_placing_again

  # A hold buffer on a short input path can take the last picoseconds of its
  # setup, so setup is repaired once more behind it.
  repair_timing -setup -setup_margin $eco_setup_margin_ps -few_cells -skip_size_down \
    -skip_cell_moves -skip_placing_again

  # The repair leaves a path whose hold buffers hold its setup below the
  # margin, because any move there costs more area than it gains: in R26 the
  # north inputs kept 0.3 ps in the flow and missed by 0.4 ps at sign-off.
  # Such hold buffers take the next faster threshold voltage, one flavor at a
  # time, while the path's endpoint keeps the hold margin at the fast corner.
  set flavor_order {R L SL}
  set swaps 0
  foreach round {1 2} {
    set ends [find_timing_paths -path_delay max -scenes ss -slack_max $eco_setup_margin_ps \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      foreach point [get_property $end points] {
        set inst [get_property [get_property $point pin] instance]
        if {$inst eq "" || ![string match hold* [get_full_name $inst]]} {
          continue
        }
        set master [get_property [get_property $inst liberty_cell] name]
        if {![regexp {^((?:BUF|HB)\w+_ASAP7_75t_)(R|L|SL)$} $master all stem flavor]} {
          continue
        }
        set next [expr {[lsearch $flavor_order $flavor] + 1}]
        if {$next >= [llength $flavor_order]} {
          continue
        }
        replace_cell $inst [get_lib_cells */$stem[lindex $flavor_order $next]]
        set hold [get_property [find_timing_paths -to $endpoint -path_delay min -scenes ff] slack]
        if {$hold < $hold_margin_ps} {
          replace_cell $inst [get_lib_cells */$master]
        } else {
          incr swaps
        }
      }
    }
  }
  puts "eco: $swaps hold buffers on setup misses given a faster threshold voltage"
}

# The routed cells are locked while the new and resized ones are legalized,
# so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the changed cells lose their wires and are routed anew.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# A net that a later removal took out again is looked up by its name.
set changed_nets [dict merge $changed_nets $balanced_nets]
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed_nets $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells added or changed, [dict size $changed_nets] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
detailed_route -output_drc $out_dir/${stage}_drc.rpt -verbose 1

# The router can leave a few violations where a changed net meets a crowded
# spot. Those nets lose their wires and are routed again, at most twice.
for {set round 0} {$round < 2} {incr round} {
  set nets [drc_nets $out_dir/${stage}_drc.rpt]
  if {![llength $nets]} {
    break
  }
  puts "eco: [llength $nets] nets in violation routed again"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/${stage}_drc.rpt -verbose 1
}

filler_placement $fill_masters
global_connect

save_stage $stage

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${stage}.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/${stage}.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_reports $stage
write_figures $stage extracted
write_drc_count $stage $out_dir/${stage}_drc.rpt
write_port_clocks $stage
write_clock_tree_report
