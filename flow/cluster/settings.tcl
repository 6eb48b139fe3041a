# ==============================================================================
# settings.tcl : cluster partition floorplan, grid and scan settings
# ==============================================================================

set macro_masters    {fakeregfile_32x46}
set block_views      {}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is (cell area at placement + macro area) / utilization. The cell
# area at placement is the scan netlist's times placed_growth, the ratio of
# the two that the last placement measured. The core's height is at least
# three macro bands of 63 rows with four rows above and below them, and more
# where the block's aspect asks for it. The extra rows go between the bands,
# where they carry the M2 and M4 routes that cross the macro columns. The
# width follows from the area.
set utilization      0.54
set placed_growth    1.08
set band_rows        63
set edge_rows        4
set die_margin_x     1.080
set die_margin_y     1.080

# ------------------------------------------------------------------------------
# Register file macros
# ------------------------------------------------------------------------------
# Bank b part m holds bits 46m to 46m+45. Part m of every bank stands in band m
# (south to north), so each band carries its own lanes. Banks 0 and 1 stand at
# the west edge, where the stream input enters, and banks 2 and 3 at the east
# edge, with the datapath between them. Every macro turns its pins towards the
# datapath, so the nets of the outer column of a side cross only the inner
# column. The columns of each side are listed from the core's edge inwards.
# The east channel is no wider than the two halos, so that it holds no logic
# whose nets would also cross bank 2.
set bank_columns {
  0  west  MY
  1  west  MY
  3  east  R0
  2  east  R0
}
set macro_west       5.400
set macro_east       10.800
set channel_west     10.800
set channel_east     2.160
set macro_halo_x     1.080
set macro_halo_y     0.540
set macro_pattern    fakeregfile_32x46

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Data buses are placed lane by lane, level with their lane.
set pin_layers_hor   {M4 M6}
set pin_layer_ver    M5
set pins_west        {sin_*}
set pins_east        {sout_* copy_tx_* copy_rx_*}
set pins_north       {op_* cfg_* bist_* scan_* test_mode clk srst}
set lane_buses {
  sin_data      16
  sout_data     16
  copy_tx_data  17
  copy_rx_data  17
}
set lanes            8

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width       0.018
set rail_pitch       0.540
# M5 straps every 2.7 um, so that the rows beside a macro's halo reach a
# strap within one pitch. At 5.4 um the macro clock buffers there dropped
# 4 mV, against 1 mV in the open core.
set m5_width         0.120
set m5_spacing       0.072
set m5_pitch         2.700
set m5_offset        0.300
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.400
set m6_offset        0.513
set macro_m5_width   0.120
set macro_m5_pitch   1.512
set macro_m5_offset  0.600

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_enable      scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_exclude     {}
set scan_exclude_clocks {}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set min_route_layer  M2
set max_route_layer  M6

# Hold is left out of the route stage, as at the top, and repaired by the ECO
# on the extracted wires. In R27 the route stage put 652 hold buffers on
# global-route estimates, and without them (R30) the ECO added no more than
# before (575 against 576). The kit's delay cells stay barred here, because
# with them the repair left hold and setup both short of their margins (R28,
# R29).
set route_hold_repair 0
