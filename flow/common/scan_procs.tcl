# ==============================================================================
# scan_procs.tcl : scan ports, clock domains and exclusions
# ==============================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_excluded {inst} {
  global scan_exclude scan_exclude_clocks
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set root [clock_root [$inst findITerm CLK]]
  return [expr {[lsearch -exact $scan_exclude_clocks $root] >= 0}]
}
