# ============================================================================
# cluster.sdc : cluster partition constraints shared by every mode
# ============================================================================
# Units are ps and fF. The mode file sets sdc_mode (func, shift, capture,
# bist or flow) and sources this file from the repository root.

# ---------------------------------------------------------------- mode
if {![info exists sdc_mode] || $sdc_mode ni {func shift capture bist flow}} {
  error "cluster.sdc: set sdc_mode to func, shift, capture, bist or flow first"
}
set shift_mode [expr {$sdc_mode eq "shift"}]

# ---------------------------------------------------------------- clocks
set core_period [expr {$shift_mode ? 10000 : 1111}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- test controls
switch $sdc_mode {
  func {
    # Functional operation: scan and test logic idle, register banks on the datapath.
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation: flops load their D inputs.
    set_case_analysis 0 [get_ports scan_en]
    # BIST muxes are timed in the bist mode; here the banks take the datapath.
    set_case_analysis 0 [get_ports bist_mode]
  }
  shift {
    # Scan shift: test mode holds the clock gates open.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every flop loads from its scan input.
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture at speed: test mode on, flops load their D inputs.
    set_case_analysis 1 [get_ports test_mode]
    # Scan capture at speed: flops load their D inputs.
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # Memory BIST runs in functional mode with the BIST muxes live.
    set_case_analysis 0 [get_ports test_mode]
    # Memory BIST runs in functional mode with the BIST muxes live.
    set_case_analysis 0 [get_ports scan_en]
  }
  flow {}
}

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macros have only a typical view, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ---------------------------------------------------------------- drivers and loads
# Timing views are written without the driving cell, which would otherwise
# be counted into every arc of the model.
set views [expr {([info exists ::sdc_views] && $::sdc_views) ||
                 ([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))}]
if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Outside share of each cluster interface, from the path budgets of the
# architecture plan (before the 5% derate). The cluster keeps its own share
# times 1.05, and the outside delay is the rest of 1111 - 33 ps:
#   op_, cfg_, bist_ in         pin to the edge register   150 ps   920
#   sin_ in                     pin past the west banks    300 ps   763
#   srst in                     pin to every reset flop    400 ps   658
#   copy_rx_ in                 pin, bypass, operand reg   650 ps   396
#   sout_, copy_tx_, status out edge register to pin       150 ps   920
#   test_mode, scan_en          tree to every scan flop    500 ps   553
#   scan_in, scan_out           chains only shift, so outside shift the
#                               ports keep nearly the whole period   100
# In scan shift every port gets the tester's 5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set north_in   [get_ports {op_* cfg_parity_clear* cfg_parity_inject bist_mode bist_start}]
set west_in    [get_ports {sin_data*}]
set east_in    [get_ports {copy_rx_*}]
set reset_in   [get_ports {srst}]
set test_in    [get_ports {test_mode scan_en}]
set north_out  [get_ports {cfg_parity_err* bist_done bist_fail*}]
set scan_ports_in  [get_ports {scan_in*}]
set scan_ports_out [get_ports {scan_out*}]
set east_out   [get_ports {sout_* copy_tx_*}]

if {$shift_mode} {
  set budget [dict create north_in 5000 west_in 5000 east_in 5000 reset_in 5000 test_in 5000 \
                          north_out 5000 east_out 5000 scan_ports_in 5000 scan_ports_out 5000]
} else {
  set budget [dict create north_in 920 west_in 763 east_in 396 reset_in 658 test_in 553 \
                          north_out 920 east_out 920 scan_ports_in 100 scan_ports_out 100]
}

foreach group {north_in west_in east_in reset_in test_in scan_ports_in} {
  set_input_delay {*}$outside -max [dict get $budget $group] [set $group]
  set_input_delay {*}$outside -min 0 [set $group]
}
foreach group {north_out east_out scan_ports_out} {
  set_output_delay {*}$outside -max [dict get $budget $group] [set $group]
  set_output_delay {*}$outside -min 0 [set $group]
}

# ---------------------------------------------------------------- layout flow
# The layout flow leaves test_mode and scan_en free, so the scan ports, the
# test controls and every scan data input are timed at the core period there.
# Shift runs at 10 ns, which the shift mode times, and the sign-off modes hold
# the controls constant, so in the flow they get the shift period as a
# multicycle and keep their hold check at speed.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports {scan_in* scan_en test_mode}]
  set_multicycle_path -hold  8 -from [get_ports {scan_in* scan_en test_mode}]
  set_multicycle_path -setup 9 -to   [get_ports {scan_out*}]
  set_multicycle_path -hold  8 -to   [get_ports {scan_out*}]
}
