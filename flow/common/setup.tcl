# ==============================================================================
# setup.tcl : libraries, corners, design and constraints of one stage
# ==============================================================================

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set level        $::env(LEVEL)
set out_dir      $::env(LAYOUT_OUT)

source $flow_dir/common/procs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/$level/settings.tcl

set_thread_count $threads

# ------------------------------------------------------------------------------
# Hardened block views
# ------------------------------------------------------------------------------
# Each block's abstract and timing views stand beside the level's own folder,
# unless VIEWS_<block> names another folder.
set view_dirs {}
foreach block $block_views {
  if {[info exists ::env(VIEWS_$block)] && $::env(VIEWS_$block) ne ""} {
    dict set view_dirs $block $::env(VIEWS_$block)
  } else {
    dict set view_dirs $block $out_dir/../$block
  }
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# SS times setup, FF times hold, and TT serves only the typical timing view.
# Every threshold voltage is read, because synthesis and repair may mix them.
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

foreach corner $corners {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  foreach vt $vt_flavors {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner \
        $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
  foreach block $block_views {
    read_liberty -corner $corner [dict get $view_dirs $block]/${block}_$corner.lib
  }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $block_views {
  read_lef [dict get $view_dirs $block]/$block.lef
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

# Clock nets on M5, whose resistance is a third of the mean the kit assumes.
# M8 and M9 carry no resistance in the kit's values, so they are added.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
set_wire_rc -clock -layer M5

set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# Timing views leave out the driving cells, whose delay would otherwise count
# into every arc of the view.
if {[info exists ::env(SDC_VIEWS)]} {
  set ::sdc_views 1
}

# Behind the tree the port budgets count from the register nearest the mean
# clock arrival, and the constraints pick that register as they are read. The
# wires must be known by then, so a routed stage reads its extraction and a
# placed one is estimated first.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
  if {[info exists ::env(STAGE_SPEF)]} {
    foreach corner $corners {
      read_spef -corner $corner $::env(STAGE_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
