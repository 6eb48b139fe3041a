# ==============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ==============================================================================

# Elements are ordered domain by domain, and within a domain clock gate by
# clock gate, along a serpentine over vertical strips, two strips a chain,
# and the order is cut into chains of equal length. Each chain then runs south down one strip and north up the next,
# so it starts and ends near the north edge. A lockup latch, on the clock of
# the flop before it, goes wherever a chain changes clock domain.

set block [ord::get_db_block]
set db    [ord::get_db]

source $flow_dir/common/scan_procs.tcl
source $flow_dir/common/pins.tcl

# The RTL ties the scan outputs low. The tie goes, and the port takes the
# given net.
proc connect_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    } elseif {[llength $iterms] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

proc iterm_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Elements
# ------------------------------------------------------------------------------
set elements {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    set si [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master_name]} {
    set mux [$block findInst [$inst getName]_scan_mux]
    if {$mux eq "NULL"} {
      continue
    }
    set si [$mux findITerm B1]
  } else {
    continue
  }
  if {[$si getNet] ne "NULL"} {
    error "[$inst getName] is already on a chain"
  }
  set location [$inst getLocation]
  lappend elements [list $inst $si [$inst findITerm QN] [clock_root [$inst findITerm CLK]] \
    [microns [lindex $location 0]] [microns [lindex $location 1]]]
}

# Scan ports of passing cluster chains come first, the level's own after them.
set passing {}
set first_port 0
if {[info exists cluster_master]} {
  set passing [block_insts $cluster_master]
  set first_port [expr {[llength $passing] * $cluster_chains}]
}
set scan_chains [expr {[llength [ports_matching [list "$scan_in_port\\\[*\\\]"]]] - $first_port}]

set total [llength $elements]
if {$total == 0 || $scan_chains < 1} {
  error "no scan flops or no scan ports to stitch"
}
# Chains over the limit are still stitched, so that placement goes on, and
# the floorplan check fails on them.
set chain_length [expr {int(ceil(double($total) / $scan_chains))}]
if {$chain_length > $scan_max_chain} {
  puts "scan stitch: $total flops on $scan_chains ports need chains of $chain_length, over $scan_max_chain"
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
set domains {}
foreach element $elements {
  dict lappend domains [lindex $element 3] $element
}

# A synchronizer's first stage must feed nothing but its second stage, so one
# that would stand before a lockup latch trades places with the element
# ahead of it.
proc clear_first_stage {sequence index} {
  if {$index > 0 && [string match *first_stage* [[lindex $sequence $index 0] getName]]} {
    set sequence [lreplace $sequence [expr {$index - 1}] $index \
      [lindex $sequence $index] [lindex $sequence [expr {$index - 1}]]]
  }
  return $sequence
}

set sizes {}
foreach domain [dict keys $domains] {
  lappend sizes [list [llength [dict get $domains $domain]] $domain]
}

# Within a domain the registers of one clock gate, and those on the clock
# itself, are taken together, each group in strips of its own, so that a
# shift passes between branches of the tree only where the group changes.
# The groups follow each other from west to east.
proc clock_groups {members} {
  set groups {}
  foreach element $members {
    dict lappend groups [[[lindex $element 0] findITerm CLK] getNet] $element
  }
  set means {}
  dict for {net group} $groups {
    set sum 0.0
    foreach element $group {
      set sum [expr {$sum + [lindex $element 4]}]
    }
    lappend means [list [expr {$sum / [llength $group]}] $group]
  }
  return [lmap mean [lsort -real -index 0 $means] {lindex $mean 1}]
}

set sequences {}
set southward 1
# A group's strips are as wide as the domain's would be, two a chain over
# the domain's spread, so that a group that spreads wide runs in several
# strips and its chain does not cross the whole spread at every step.
proc x_span {members} {
  set xs [lsort -real [lmap element $members {lindex $element 4}]]
  return [expr {[lindex $xs end] - [lindex $xs 0]}]
}

foreach domain [lmap size [lsort -integer -decreasing -index 0 $sizes] {lindex $size 1}] {
  set sequence {}
  set domain_members [dict get $domains $domain]
  set domain_strips [expr {max(1, round(2.0 * $scan_chains * [llength $domain_members] / $total))}]
  set strip_width [expr {max([x_span $domain_members] / $domain_strips, 1.0)}]
  foreach group [clock_groups $domain_members] {
    set members [lsort -real -index 4 $group]
    set count [llength $members]
    set strips [expr {max(1, min($count, round([x_span $members] / $strip_width)))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * $count / $strips}]
      set last  [expr {($strip + 1) * $count / $strips - 1}]
      set piece [lsort -real -index 5 [lrange $members $first $last]]
      if {$southward} {
        set piece [lreverse $piece]
      }
      lappend sequence {*}$piece
      set southward [expr {!$southward}]
    }
  }
  lappend sequences [clear_first_stage $sequence [expr {[llength $sequence] - 1}]]
}

# The smaller domains go into the largest, the core clock's, half a chain
# from its start, so that every chain starts and ends in the core clock's
# domain, against which scan_in and scan_out are timed.
set order [lindex $sequences 0]
if {[llength $sequences] > 1} {
  set insert_at [expr {min([llength $order], $chain_length / 2)}]
  set order [clear_first_stage $order [expr {$insert_at - 1}]]
  set order [linsert $order $insert_at {*}[concat {*}[lrange $sequences 1 end]]]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set enable_net [port_net $scan_enable]
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $level, written by flow/common/scan_stitch.tcl"
puts $chain_file "# Every SDFH shifts out on QN, so each flop inverts the data it passes."
set lockups 0
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $order $first $last]
  lappend lengths [llength $members]

  # A chain that ends on a synchronizer's first stage would carry that
  # stage's output to a port, so the last two elements trade places.
  if {[string match *first_stage* [[lindex $members end 0] getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set in_port  "$scan_in_port\[[expr {$first_port + $chain}]\]"
  set out_port "$scan_out_port\[[expr {$first_port + $chain}]\]"
  puts $chain_file "chain $chain $in_port $out_port flops [llength $members]"

  set previous_net [port_net $in_port]
  set previous_clock ""
  set previous_domain ""
  set index 0
  foreach element $members {
    lassign $element inst si so domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_${chain}_$index]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      puts $chain_file "  lockup [$latch getName] D Q $previous_domain"
      set previous_net $latch_net
      incr lockups
    }
    $si connect $previous_net
    puts $chain_file "  flop [$inst getName] [[$si getMTerm] getName] [[$so getMTerm] getName] $domain"
    set previous_net [iterm_net $so [$inst getName]_scan_q]
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_domain $domain
    incr index
  }

  connect_scan_out $out_port $previous_net
}

# ------------------------------------------------------------------------------
# Cluster chains through the top
# ------------------------------------------------------------------------------
# Each enters its cluster through a lockup latch on the cluster's clock, which
# holds the tester's bit for half a period against the cluster's later clock.
# Where the RTL already holds that latch, between the port and the cluster's
# scan_in pin, it is checked and kept; otherwise one is inserted here. The
# cluster's scan_out drives the port directly, since a latch there would open
# at the falling edge, where the shift output budget ends.
proc entry_latch {cluster_in master} {
  set net [$cluster_in getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq "Q"} {
        return [$iterm getInst]
      }
      return ""
    }
  }
  return ""
}

set cluster_index 0
foreach cluster $passing {
  set clock_net [[$cluster findITerm clk] getNet]
  for {set chain 0} {$chain < $cluster_chains} {incr chain} {
    set port [expr {$cluster_index * $cluster_chains + $chain}]
    set prefix scan_lockup_cluster${cluster_index}_$chain

    set cluster_in [$cluster findITerm "$scan_in_port\[$chain\]"]
    if {$cluster_in eq "NULL"} {
      puts "scan stitch: [$cluster getName] has no $scan_in_port\[$chain\], port $port left open"
      continue
    }
    set entry [entry_latch $cluster_in $lockup_master]
    if {$entry ne ""} {
      set port_net [port_net "$scan_in_port\[$port\]"]
      if {[[$entry findITerm D] getNet] ne $port_net || [[$entry findITerm CLK] getNet] ne $clock_net} {
        error "[$entry getName] before [$cluster getName] $scan_in_port\[$chain\] is not fed by\
          $scan_in_port\[$port\] on the cluster's clock"
      }
    } else {
      $cluster_in disconnect
      set entry [odb::dbInst_create $block [$db findMaster $lockup_master] ${prefix}_in]
      set entry_net [odb::dbNet_create $block ${prefix}_in_q]
      [$entry findITerm CLK] connect $clock_net
      [$entry findITerm D] connect [port_net "$scan_in_port\[$port\]"]
      [$entry findITerm Q] connect $entry_net
      $cluster_in connect $entry_net
    }

    set cluster_out [$cluster findITerm "$scan_out_port\[$chain\]"]
    connect_scan_out "$scan_out_port\[$port\]" [iterm_net $cluster_out scan_cluster${cluster_index}_${chain}_out]

    puts $chain_file "passing $scan_in_port\[$port\] $scan_out_port\[$port\] [$cluster getName] $chain lockup [$entry getName]"
    incr lockups
  }
  incr cluster_index
}
close $chain_file

puts "scan stitch: $total flops in $scan_chains chains of [join $lengths " "], $lockups lockup latches"
