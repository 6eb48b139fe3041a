# ============================================================================
# synth.tcl : synthesis of one level, cluster or vexec
# ============================================================================
# Run from the repository root: gatesyn tools/synth.tcl LEVEL OUT_DIR
# Environment: PLATFORM_DIR, SYNTH_VT (Vt order, "LVT RVT" by default),
# SYNTH_THREADS, CLUSTER_LIB (the cluster's slow view, top only).

lassign $argv level out_dir
if {$level ni {cluster vexec} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl cluster|vexec OUT_DIR"
}
set platform $env(PLATFORM_DIR)
set vt_order [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "LVT RVT"}]
set threads  [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
file mkdir $out_dir
set_thread_count $threads

# ---------------------------------------------------------------- libraries
# Slow corner only. The first library sets the units (ps, fF), so the cells
# come in the Vt order given and the macros, in ns and pF, come last.
set vt_suffix {LVT L RVT R SLVT SL}
foreach vt $vt_order {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macros [dict get {cluster {fakeregfile_32x46} vexec {fakeregfile_64x64}} $level]
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "vexec" && [info exists env(CLUSTER_LIB)] && $env(CLUSTER_LIB) ne ""} {
  read_liberty $env(CLUSTER_LIB)
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_order {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ---------------------------------------------------------------- cells
# Flops without a scan twin are barred, so every flop maps to DFFHQN (or the
# reset flop DFFASRHQN at the top) and the scan step can swap it for SDFH.
# Scan flops come only from that step, latches only from the wrappers.
# The smallest drives (xp, x1p) stay barred as in layout, which cannot size
# back to them.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------- rules
# Registers keep their names and polarity for the equivalence checks and for
# the scan chains, also where two are equal or constant from reset.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- sources
set sources [list rtl/vexec_pkg.sv {*}[lsort [glob rtl/common/*.sv]]]
if {$level eq "cluster"} {
  lappend sources {*}[lsort [glob -nocomplain rtl/cluster/*.sv]]
  read_rtl -top cluster {*}$sources
} else {
  # The cluster is hardened apart, so the top sees it as a black box.
  lappend sources {*}[lsort [glob -nocomplain rtl/cluster/*.sv]] {*}[lsort [glob -nocomplain rtl/top/*.sv]]
  read_rtl -top vexec -blackbox cluster {*}$sources
}
link_design

# ---------------------------------------------------------------- clock gates
# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ---------------------------------------------------------------- constraints
set sdc_mode func
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# estimate leaves the clock tree out altogether.
set_clock_latency 0 [all_clocks]

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v

# ---------------------------------------------------------------- reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cell count by Vt and kind, from the netlist as written
set counts [dict create total 0 flops 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts total
  if {[regexp {^fakeregfile_} $ref]} {
    dict incr counts macros
    continue
  }
  if {$ref eq "cluster"} {
    dict incr counts blocks
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $ref]} { dict incr counts flops }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> suffix]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
  }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts blocks]}]
set report [open $out_dir/cells.txt w]
puts $report "level       $level"
puts $report "cells       $cells"
puts $report "flops       [dict get $counts flops]"
puts $report "macros      [dict get $counts macros]"
puts $report "blocks      [dict get $counts blocks]"
puts $report [format "area_um2    %.1f" $area]
foreach vt {LVT RVT SLVT} {
  set share [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0.0}]
  puts $report [format "%-11s %d (%.1f%%)" [string tolower $vt] [dict get $counts $vt] $share]
}
puts $report "worst_slack [worst_slack -max]"
close $report
