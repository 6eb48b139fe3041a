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
