# ==============================================================================
# pins.tcl : pin constraints by edge and by lane
# ==============================================================================

set constrained_pins {}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Each bit of a data bus goes to the stretch of the edge level with its lane.
proc constrain_lane_pins {buses lanes bottom height} {
  global constrained_pins pins_west pins_east
  foreach {bus lane_bits} $buses {
    if {[ports_in_list $bus $pins_west]} {
      set edge left
    } elseif {[ports_in_list $bus $pins_east]} {
      set edge right
    } else {
      error "lane bus $bus is on neither the west nor the east edge"
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set names {}
      foreach name [ports_matching [list "$bus\\\[*\\\]"]] {
        regexp {\[(\d+)\]$} $name -> bit
        if {$bit / $lane_bits == $lane} {
          lappend names $name
        }
      }
      if {$names eq {}} {
        continue
      }
      set low  [expr {$bottom + $lane * $height}]
      set high [expr {$low + $height}]
      set_io_pin_constraint -pin_names $names \
        -region [format "%s:%.3f-%.3f" $edge $low $high]
      lappend constrained_pins {*}$names
    }
  }
}

proc ports_in_list {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc constrain_edge_pins {edge patterns} {
  global constrained_pins
  set names {}
  foreach name [ports_matching $patterns] {
    if {[lsearch -exact $constrained_pins $name] < 0} {
      lappend names $name
    }
  }
  if {$names ne {}} {
    set_io_pin_constraint -pin_names $names -region $edge:*
    lappend constrained_pins {*}$names
  }
}

proc check_pins_constrained {} {
  global constrained_pins
  set loose {}
  foreach name [ports_matching *] {
    if {[lsearch -exact $constrained_pins $name] < 0} {
      lappend loose $name
    }
  }
  if {$loose ne {}} {
    error "pins without an edge: [lrange $loose 0 20]"
  }
}
