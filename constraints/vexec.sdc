# ============================================================================
# vexec.sdc : block top constraints shared by every mode
# ============================================================================
# Units are ps and fF. The mode file sets sdc_mode (func, shift, capture,
# bist or flow) and sources this file from the repository root.

# ---------------------------------------------------------------- mode
if {![info exists sdc_mode] || $sdc_mode ni {func shift capture bist flow}} {
  error "vexec.sdc: set sdc_mode to func, shift, capture, bist or flow first"
}
set shift_mode [expr {$sdc_mode eq "shift"}]

# ---------------------------------------------------------------- clocks
set core_period [expr {$shift_mode ? 10000 : 1111}]
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000        [get_ports ring_clk]
create_clock -name tck      -period 40000        [get_ports tck]
set_clock_uncertainty -setup 33 [get_clocks {clk ring_clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk tck}]

# ---------------------------------------------------------------- test controls
switch $sdc_mode {
  func {
    # Functional operation: reset synchronizers in use, clock gates free.
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation: flops load their D inputs.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: reset ports drive the reset pins, clock gates held open.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every flop loads from its scan input.
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture at speed: test mode on, reset synchronizers bypassed.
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

# The stream buffer macros have only a typical view, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set tap_outside  [at_mean_arrival tck]

# core clock interfaces: outside share in ps, functional and scan shift
# The tester samples scan_out only in shift. In the other modes a chain's last
# flop still drives it, so the port keeps nearly the whole period there (100 ps
# outside).
set core_ports [dict create \
  op_in     [list [get_ports {op_valid* op_mac_* op_alu_* op_sin_*}] input  445 5000] \
  op_out    [list [get_ports {op_stall}]                            output 445 5000] \
  sin_in    [list [get_ports {sin_valid sin_data*}]                 input  555 5000] \
  sin_out   [list [get_ports {sin_ready}]                           output 555 5000] \
  sout_in   [list [get_ports {sout_ready}]                          input  500 5000] \
  sout_out  [list [get_ports {sout_valid sout_data*}]               output 500 5000] \
  scan_in   [list [get_ports {scan_in*}]                            input  100 5000] \
  scan_out  [list [get_ports {scan_out*}]                           output 100 5000] \
  test_in   [list [get_ports {test_mode scan_en}]                   input  555 5000] \
]
dict for {group entry} $core_ports {
  lassign $entry ports direction functional shift
  set budget [expr {$shift_mode ? $shift : $functional}]
  set_${direction}_delay {*}$core_outside -max $budget $ports
  set_${direction}_delay {*}$core_outside -min 0       $ports
}

# configuration ring
set ring_in  [get_ports {ring_in_valid ring_in_cmd* ring_in_addr* ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_cmd* ring_out_addr* ring_out_data*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# TAP
set_input_delay  {*}$tap_outside -max 18000 [get_ports {tms tdi}]
set_input_delay  {*}$tap_outside -min 0     [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 18000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0     [get_ports tdo]

# ---------------------------------------------------------------- asynchronous resets
# Each reset is asserted at once and released through its own synchronizer,
# so only the delay to the reset pins is bounded, within one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
# The synchronizers release the resets, so no hold check applies at the pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# ---------------------------------------------------------------- clock crossings
# Ring register accesses reach the core by a four-phase handshake through
# two-flop synchronizers, so each crossing is bounded to one core period.
# In scan shift clk and ring_clk run in phase and are timed together.
if {!$shift_mode} {
  # Ring request and held write data into the core domain.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Synchronized handshake: no hold relation between asynchronous clocks.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # Acknowledge and held read data back into the ring domain.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # Synchronized handshake: no hold relation between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# BIST start and abort pass from the TAP to the core, and the status words
# back, through synchronizers; these clocks are asynchronous in every mode.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Synchronized BIST control: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status held steady while the TAP samples it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Status crossing into the TAP: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# ---------------------------------------------------------------- scan paths
# Outside shift, scan_en is 0, so every scan flop loads its D input, and
# neither the scan_in ports nor the cluster chains' entry latches reach
# anything that is ever selected. The equivalence and RTL checks prove the
# final netlist equal to the RTL with scan_en at 0 and the scan_in ports and
# the clusters' scan_in pins cut, so these paths carry no function in func,
# capture and bist.
if {$sdc_mode in {func capture bist}} {
  set_false_path -from [get_ports scan_in*] -to [get_clocks clk]
  set_false_path -through [get_pins u_cluster*/scan_in*]
}

# A chain that starts on a ring_clk flop keeps the crossing's one-period
# bound from scan_in outside shift, which a full false path would remove.
# The tester drives scan_in only in shift, so its outside share there is the
# same 100 ps as scan_out's.

# The tester samples scan_out only in shift. In the other modes the chains'
# last flops still drive it, over wires that run from each cluster's north
# chains to the south edge, but the port carries no function there: the RTL
# ties it low, and the equivalence and RTL checks leave it out.
if {$sdc_mode in {func capture bist}} {
  set_false_path -to [get_ports scan_out*]
}

# In shift, scan_en is 1 and every scan flop loads SI. The ring request's
# fields reach the core's read-data and parity registers only at their D pins,
# inside the scan flop's own mux, where case analysis cannot block them, and
# clk and ring_clk are pulsed in phase with a skew that these paths never see
# in use. The chains cross between the clocks through lockup latches, whose
# hold checks stay.
if {$shift_mode} {
  set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_ring_regs.access_rdata*/D u_ring_regs.cfg_parity_*/D}]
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
  # The controls' and scan inputs' delays count from clk, so the crossing
  # bounds into ring_clk and tck caught them at one core period and won over
  # the multicycle. The shift mode times them into the ring flops at 10 ns.
  set_false_path -from [get_ports {scan_en test_mode scan_in*}] -to [get_clocks {ring_clk tck}]
}
