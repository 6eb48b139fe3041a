# ==============================================================================
# procs.tcl : helpers shared by the layout stages
# ==============================================================================

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances whose master is a block (SRAM or hardened partition), by name,
# numbers in names compared as integers
proc block_insts {{pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Hold repair with the delay cells of hold_cells freed for it alone
proc repair_hold {args} {
  global hold_cells
  if {[llength $hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_timing -hold {*}$args
  if {[llength $hold_cells]} {
    set_dont_use [get_lib_cells $hold_cells]
  }
}

proc save_stage {name} {
  global out_dir
  write_db      $out_dir/$name.odb
  write_def     $out_dir/$name.def
  write_verilog $out_dir/$name.v
}

# Figures of a stage, one per line, for the run table. Parasitics are
# estimated from the placement unless the stage has already set them.
proc write_figures {name {parasitics placement}} {
  global out_dir
  set figures [open $out_dir/$name.figures w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [block_insts] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set std_area [cell_area]
  puts $figures "stage          $name"
  puts $figures "core_um        [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]]"
  puts $figures "cells          [llength [$block getInsts]]"
  puts $figures "cell_area_um2  [format %.1f $std_area]"
  puts $figures "macro_area_um2 [format %.1f $macro_area]"
  puts $figures "utilization    [format %.3f [expr {($std_area + $macro_area) / $core_area}]]"
  if {[llength [all_registers]] > 0} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    puts $figures "setup_wns_ps   [format %.1f [expr {1e12 * [sta::worst_slack_scene $ss max]}]]"
    puts $figures "setup_tns_ps   [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
    puts $figures "hold_wns_ps    [format %.1f [expr {1e12 * [sta::worst_slack_scene $ff min]}]]"
    puts $figures "hold_ss_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $ss min]}]]"
    # Pins over the slew limit, which sign-off's electrical check counts: in
    # S-V7 four such pins failed a layout whose figures showed nothing.
    with_output_to_variable slews {report_check_types -max_slew -violators}
    puts $figures "slew_violations [regexp -all {\(VIOLATED\)} $slews]"
  }
  close $figures
}

# Counts the crowded gcells of a congestion report, none if it was not written
proc write_overflow {name report} {
  global out_dir
  set count 0
  if {[file exists $report]} {
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*bbox} $line] || [regexp {violation type} $line]} {
        incr count
      }
    }
    close $stream
  }
  set figures [open $out_dir/$name.figures a]
  puts $figures "overflow_gcells $count"
  close $figures
}

# ------------------------------------------------------------------------------
# Clock arrival at the port registers
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, and sign-off
# holds every register on a port path to within 30 ps of that mean at each
# corner. The arrival of a register is taken midway between its early and
# late clock arrival, as sign-off takes it. Macros and clock gates are no
# sinks of the tree and are left out.
proc register_arrivals {clock corner} {
  set pattern [format {\(%s \^\) r (-?[\d.]+):(-?[\d.]+)} $clock]
  set arrivals {}
  set block [ord::get_db_block]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    set master [[$block findInst $name] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp $pattern $text -> early late]} {
      dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# Registers that an input port reaches or that drive an output port. Clock
# ports and the test controls, constant in every timed mode, are left out.
proc port_registers {} {
  set skip {scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}

proc write_port_clocks {name} {
  global out_dir corners
  set report [open $out_dir/${name}_port_clocks.rpt w]
  set figures [open $out_dir/$name.figures a]
  set registers [port_registers]
  foreach clock [all_clocks] {
    set clock [get_name $clock]
    foreach corner $corners {
      set arrivals [register_arrivals $clock $corner]
      if {![dict size $arrivals]} {
        continue
      }
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set offsets {}
      dict for {register arrival} $arrivals {
        if {[dict exists $registers $register]} {
          lappend offsets [list [expr {$arrival - $mean}] $register]
        }
      }
      puts $report [format "%s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps" $clock $corner \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      if {![llength $offsets]} {
        continue
      }
      set offsets [lsort -real -index 0 $offsets]
      lassign [lindex $offsets 0] early early_name
      lassign [lindex $offsets end] late late_name
      puts $report [format "%s %s: %d port registers, earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
        $clock $corner [llength $offsets] $early $early_name $late $late_name]
      puts $figures [format "port_clock_%s_%s %+.1f %+.1f" $clock $corner $early $late]
    }
  }
  close $report
  close $figures
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
proc write_reports {name} {
  global out_dir
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $out_dir/${name}_hold.rpt
  report_clock_skew -digits 1 > $out_dir/${name}_skew.rpt
  report_design_area
}

# Signal nets named in a router violation report.
proc drc_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return {}
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {_ name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  close $stream
  return [dict values $nets]
}

proc write_drc_count {name report} {
  global out_dir
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*bbox} $line]} {
        incr violations
      }
    }
    close $stream
  }
  set figures [open $out_dir/$name.figures a]
  puts $figures "drc_violations $violations"
  close $figures
}

# Clock arrival at every sink of every clock, late at the slow corner, for
# the clock tree check. Clock gates are left out, since their enables are
# timed by gating checks. The last stage that changes the tree writes it.
proc write_clock_tree_report {} {
  global out_dir
  with_output_to_variable units report_units
  set report [open $out_dir/clock_tree.rpt w]
  puts $report [string trim $units]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master]} {
        continue
      } elseif {[string match fakeregfile* $master]} {
        set kind macro
      } elseif {[string match D?Lx* $master]} {
        set kind latch
      } elseif {[string match {*_ASAP7_*} $master]} {
        set kind flop
      } else {
        set kind block:$master
      }
      # A falling-edge register takes its clock from the inverted edge, whose
      # rise at the pin comes half a period late.
      set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      puts $report [format "sink %-9s %-14s %9.1f %s" $name $kind $arrival [get_full_name $pin]]
    }
  }
  close $report
}

# ------------------------------------------------------------------------------
# Hardened blocks' clock pins
# ------------------------------------------------------------------------------
# Late arrivals at the slow corner: this level's registers, and a block's own
# registers from its clock tree report.
proc sink_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Delay buffers ahead of a block's clock pin, or ahead of its feed driver
proc block_delay_buffers {inst pin_name} {
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_${pin_name}_delay
  set net [[$inst findITerm $pin_name] getNet]
  set count 0
  while 1 {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ${name}* [$driver getName]]} {
      incr count
    } elseif {![string match clock_feed_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

proc level_register_mean {clock} {
  set block [ord::get_db_block]
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] ||
        [string match fakeregfile* [$master getName]]} {
      continue
    }
    lappend values [sink_arrival $pin]
  }
  if {![llength $values]} {
    error "no register of this level on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc block_register_mean {report clock} {
  if {![file exists $report]} {
    error "the block's clock tree report $report is missing"
  }
  set stream [open $report]
  set values {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^sink\s+(\S+)\s+flop\s+(-?[\d.]+)\s} $line -> name arrival] && $name eq $clock} {
      lappend values $arrival
    }
  }
  close $stream
  if {![llength $values]} {
    error "$report lists no flop on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ------------------------------------------------------------------------------
# Input ports without a buffer at their pin
# ------------------------------------------------------------------------------
# An input port whose nearest load stands farther than reach (um) from its pin
# gets a buffer there; the port net's hold is lifted for it and set again.
# Where the farthest load stands more than span (um) from the pin, further
# buffers stand on the straight line towards it, at most span apart, since a
# wire of 214 um reached 0.54 ns of slew from any driver (S-V8 partial run).
# Returns the number of buffers.
# The last buffer of a port chain drives every load of the port. A load
# that lies nearer another buffer of the chain moves to that buffer's net,
# so that a port whose loads lie in several directions ends in no long net:
# in V33 the last scan_en buffer drove loads 90 to 225 um apart at 327 ps
# against the 320 ps limit.
proc nearest_chain_loads {chain last} {
  set last_net [[$last findITerm Y] getNet]
  foreach iterm [$last_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set best $last
    set best_distance ""
    foreach buffer $chain {
      lassign [[$buffer findITerm Y] getAvgXY] found x y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best ne $last} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
    }
  }
}

proc buffer_far_ports {reach cell span} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest <= [dbu $reach]} {
      continue
    }
    set x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
    set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
    set far_x $x
    set far_y $y
    set farthest 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set far_x $load_x
        set far_y $load_y
      }
    }
    set sta_net [get_nets [$net getName]]
    unset_dont_touch $sta_net
    set buffer [insert_buffer -buffer_cell $cell -net $sta_net -location [list [microns $x] [microns $y]] \
      -buffer_name port_input -net_name port_input]
    set chain [list [$block findInst [get_full_name $buffer]]]
    set_dont_touch [get_nets [$net getName]]
    incr count
    set steps [expr {int(ceil(double($farthest) / [dbu $span])) - 1}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / ($steps + 1)}]
      set step_x [expr {round($x + ($far_x - $x) * $fraction)}]
      set step_y [expr {round($y + ($far_y - $y) * $fraction)}]
      set driven [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$driven getName]] \
        -location [list [microns $step_x] [microns $step_y]] -buffer_name port_input -net_name port_input]
      lappend chain [$block findInst [get_full_name $buffer]]
      incr count
    }
    nearest_chain_loads $chain [$block findInst [get_full_name $buffer]]
    puts [format "port buffer: %s, nearest load %.1f um and farthest %.1f um away, %d buffers" \
      [$bterm getName] [microns $nearest] [microns $farthest] [expr {$steps + 1}]]
  }
  return $count
}

