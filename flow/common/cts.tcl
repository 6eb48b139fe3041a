# ==============================================================================
# cts.tcl : clock tree and timing repair behind it
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the memories a tree of their own, clocked well
# before the registers. Their clock pins leave the net while the tree is
# built, and each memory is driven afterwards by a buffer of its own from
# the leaf net of the nearest register on the same clock.
set macro_clocks {}
foreach inst [block_insts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $inst $pin [$net getName]]
    $iterm disconnect
  }
}

# Register clock pins on each macro clock net, before the tree moves them
set net_registers {}
foreach entry $macro_clocks {
  set net_name [lindex $entry 2]
  if {[dict exists $net_registers $net_name]} {
    continue
  }
  set registers {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [$master isSequential]} {
      lappend registers $iterm
    }
  }
  if {$registers eq {}} {
    error "no register shares the clock net $net_name of the macros"
  }
  dict set net_registers $net_name $registers
}

# ------------------------------------------------------------------------------
# Hardened blocks' clock pins off the tree
# ------------------------------------------------------------------------------
# With a feed of their own, the blocks' clock pins leave the net while the
# tree is built, because the tree builder would balance each of them against
# the block view's longest clock path and delay this level's registers by as
# much.
set fed_pins {}
if {$block_clock_feed} {
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] ni $block_views} {
      continue
    }
    foreach {pin_name clock} $block_clock_pins {
      set iterm [$inst findITerm $pin_name]
      lappend fed_pins [list $inst $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------
foreach inst [lsort -unique [lmap entry $macro_clocks {lindex $entry 0}]] {
  set pins {}
  foreach entry $macro_clocks {
    if {[lindex $entry 0] eq $inst} {
      lappend pins [$inst findITerm [lindex $entry 1]]
      set net_name [lindex $entry 2]
    }
  }
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  foreach register [dict get $net_registers $net_name] {
    lassign [$register getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $register
      set best_distance $distance
    }
  }
  set leaf_net [$nearest getNet]

  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_master] ${name}_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $pins {
    $iterm connect $buffer_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "macro clock: [$inst getName] from [$leaf_net getName] through [$buffer getName]"
}

# ------------------------------------------------------------------------------
# Block clock feed
# ------------------------------------------------------------------------------
# A root buffer under the port drives one driver for each block clock pin,
# placed in the rows above the blocks straight over the pin. The driver's
# wire runs down over the blocks above its pin, on the one layer that they
# leave free, because the channels between them hold no rows for buffers.
set feed_drivers {}
if {[llength $fed_pins]} {
  set port_net [$block findNet [lindex $fed_pins 0 2]]
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set core [$block getCoreArea]
  set feed_root [odb::dbInst_create $block [$db findMaster $block_clock_feed_root] clock_feed_root]
  set feed_root_net [odb::dbNet_create $block clock_feed_root_net]
  $feed_root_net setSigType CLOCK
  [$feed_root findITerm A] connect $port_net
  [$feed_root findITerm Y] connect $feed_root_net
  $feed_root setLocation $port_x [expr {[$core yMax] - [dbu 3.0]}]
  $feed_root setPlacementStatus PLACED

  set blocks_top -1
  foreach entry $fed_pins {
    set blocks_top [expr {max($blocks_top, [[[lindex $entry 0] getBBox] yMax])}]
  }
  set index 0
  foreach entry $fed_pins {
    lassign $entry inst pin_name
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set driver [odb::dbInst_create $block [$db findMaster $block_clock_feed_driver] clock_feed_$index]
    set net [odb::dbNet_create $block clock_feed_${index}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $feed_root_net
    [$driver findITerm Y] connect $net
    [$inst findITerm $pin_name] connect $net
    $driver setLocation [expr {$x + [dbu [expr {4.0 * $index - 6.0}]]}] \
      [expr {$blocks_top + [dbu [expr {$cluster_halo_y + 1.0}]]}]
    $driver setPlacementStatus PLACED
    dict set feed_drivers [$inst getName] $driver
    incr index
  }
  puts "block clock feed: $index pins through [$feed_root getName]"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Hardened blocks' clock pins
# ------------------------------------------------------------------------------
# The mean arrival of each block's registers, the pin's arrival plus the
# block's own mean from its clock tree report, must meet the mean of this
# level's registers. Both are late arrivals at the slow corner. A block whose
# registers stand later delays this level's tree at its root, by buffers
# between the port and the tree's root buffer. The estimate takes the feed's
# wires on the tree's estimate layer, which is slower than the layer that
# they are routed on, so the ECO takes back what the routed wires do not
# need.
if {[llength $fed_pins]} {
  set port_net [[$feed_root findITerm A] getNet]
  for {set root_buffers 0} {1} {incr root_buffers} {
    set level_mean [level_register_mean clk]
    set late -1e9
    foreach entry $fed_pins {
      lassign $entry inst pin_name
      set report [dict get $view_dirs [[$inst getMaster] getName]]/clock_tree.rpt
      set pin_arrival [sink_arrival [get_pins [$inst getName]/$pin_name]]
      set arrival [expr {$pin_arrival + [block_register_mean $report clk]}]
      puts [format "block clock feed: %s pin %.1f ps, registers %.1f ps" [$inst getName] $pin_arrival $arrival]
      set late [expr {max($late, $arrival - $level_mean)}]
    }
    puts [format "block clock feed: blocks' registers %+.1f ps against this level's %.1f ps" $late $level_mean]
    if {$late < $block_clock_tolerance_ps || $root_buffers >= $block_clock_max_buffers} {
      break
    }
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $feed_root} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [$feed_root getLocation] x y
    insert_buffer -buffer_cell $block_clock_buffer -load_pins $loads \
      -location [list [microns $x] [microns $y]] -buffer_name clock_root_delay -net_name clock_root_delay
    estimate_parasitics -placement
  }
}

# A block whose registers stand earlier gains buffers in series ahead of its
# pin, or ahead of its feed driver. Without a feed the tree builder balances
# the pin against the longest clock path of the block's view, the macros'
# path in the cluster (293 ps at SS in R22), while the cluster's registers
# arrive about 50 ps earlier on average, so the pin is always early.
foreach view $block_views {
  set report [dict get $view_dirs $view]/clock_tree.rpt
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] ne $view} {
      continue
    }
    foreach {pin_name clock} $block_clock_pins {
      set pin [get_pins [$inst getName]/$pin_name]
      set block_mean [block_register_mean $report $clock]
      set buffers 0
      while 1 {
        set level_mean [level_register_mean $clock]
        set pin_arrival [sink_arrival $pin]
        set shortfall [expr {$level_mean - $pin_arrival - $block_mean}]
        if {$shortfall < $block_clock_tolerance_ps} {
          break
        }
        if {$buffers >= $block_clock_max_buffers} {
          error "[$inst getName]/$pin_name still $shortfall ps early after $buffers buffers"
        }
        set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_${pin_name}_delay
        set iterm [$inst findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set load_pin $pin
        if {[dict exists $feed_drivers [$inst getName]]} {
          set driver [dict get $feed_drivers [$inst getName]]
          set iterm [$driver findITerm A]
          lassign [$driver getLocation] x y
          set load_pin [get_pins [$driver getName]/A]
        }
        set buffer [insert_buffer -buffer_cell $block_clock_buffer -load_pins $load_pin \
          -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]
        [$iterm getNet] setSigType CLOCK
        estimate_parasitics -placement
        incr buffers
      }
      puts [format "block clock: %s/%s %d buffers, pin %.1f ps, registers %.1f ps against %.1f ps" \
        [$inst getName] $pin_name $buffers $pin_arrival [expr {$pin_arrival + $block_mean}] $level_mean]
    }
  }
}
if {[llength $block_views]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 0
repair_hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_reports 3_cts
save_stage 3_cts
write_figures 3_cts
write_port_clocks 3_cts
