# ==============================================================================
# scan_swap.tcl : replace flops by their scan twins
# ==============================================================================

# The kit's scan flops have no asynchronous reset. Flops with one keep their
# master and get an AO22 in front of D, selecting SI while scan_en is high.
# SI pins stay open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

source $flow_dir/common/scan_procs.tcl

set enable_net [port_net $scan_enable]
set enable_low_net ""
set swapped 0
set muxed 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # Plain flops
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[scan_excluded $inst]} {
      incr kept
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
    continue
  }

  # Flops with asynchronous set or reset
  if {[regexp {^DFFASRHQNx1_ASAP7_75t_\w+$} $master_name]} {
    if {[scan_excluded $inst]} {
      incr kept
      continue
    }
    if {$enable_low_net eq ""} {
      set enable_low_net [odb::dbNet_create $block ${scan_enable}_low]
      set inverter [odb::dbInst_create $block [$db findMaster $scan_inv_master] ${scan_enable}_inverter]
      [$inverter findITerm A] connect $enable_net
      [$inverter findITerm Y] connect $enable_low_net
    }
    set name [$inst getName]
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] ${name}_scan_mux]
    set data_iterm [$inst findITerm D]
    set data_net [$data_iterm getNet]
    set mux_net [odb::dbNet_create $block ${name}_scan_d]
    $data_iterm disconnect
    $data_iterm connect $mux_net
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect $enable_low_net
    [$mux findITerm B2] connect $enable_net
    [$mux findITerm Y] connect $mux_net
    incr muxed
  }
}

puts "scan swap: $swapped flops swapped, $muxed muxed, $kept kept"
