# ==============================================================================
# settings.tcl : top floorplan, grid, bump and scan settings
# ==============================================================================

set macro_masters    {fakeregfile_64x64}
set block_views      {cluster}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set die_margin_x     $top_margin_x
set die_margin_y     $top_margin_y

# The north strip holds the operation input, issue control, TAP, ring and
# BIST. At the plan's 20 um the issue registers did not fit and spread down
# the side strips beside the clusters they drive. 148 rows (40 um) hold
# them. The block keeps its ratio by wider side strips, and the cluster,
# whose outline reads the common value, is not changed by it.
set north_rows       148

set cluster_master   cluster
set cluster_grid     0.192
set cluster_halo_x   1.080
set cluster_halo_y   3.000

# The cluster clock pins are fed apart from the top's tree, by a root buffer
# under the clk port and a driver for each pin in the north strip, whose
# wire runs down over the clusters above on M7 (flow/common/cts.tcl). With
# the pins on the tree, the tree builder balanced them against the cluster
# view's macro path and delayed the top's registers to 644.6 ps (V47).
set block_clock_feed        1
# The feed is built of SLVT cells, like the tree (flow/common/settings.tcl).
set block_clock_feed_root   BUFx12_ASAP7_75t_SL
set block_clock_feed_driver BUFx16f_ASAP7_75t_SL

# Each cluster's clock is delayed after the tree until the cluster's
# registers meet the top's in mean arrival (flow/common/cts.tcl), and
# balanced again on the routed wires (flow/common/eco.tcl). In V26 each
# BUFx4 of a chain added 25 ps at SS on the routed wires.
set block_clock_pins        {clk clk}
set block_clock_buffer      BUFx4_ASAP7_75t_L
set block_clock_tolerance_ps 7.5
set block_clock_step_ps     25
set block_clock_max_buffers 8
set block_clock_trim_depth  3
set block_clock_trim_cells  {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
  BUFx5_ASAP7_75t_SL BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_R
}

# Hold is left out of the route stage. On global routes the timer put the
# clock at the top's deep registers about 60 ps later than extraction did
# (FF), so that the stage padded paths from the clusters' outputs that had
# met: 7,387 of V40's 16,862 hold buffers. The ECO repairs hold on the
# extracted wires instead, and the kit's delay cells give each path its
# delay in fewer cells than a chain of BUFx2.
set route_hold_repair 0
set hold_trim_guard_ps 4
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                      HB4xp67_ASAP7_75t_R}

# The TAP's cells stand in a region of width and height (um) at the north
# edge, centered on the tck pin (flow/vexec/floorplan.tcl); empty for none.
set tap_region_size  {}
set tap_region_insts {u_tap_ctrl.* u_tap_reset.*}
set tap_clock_port   tck

# The BIST controller's cells stand in a region of width and height (um)
# against the given side of the core, centered on the cluster column
# (flow/vexec/floorplan.tcl); empty for none.
set bist_region_size  {20 40}
set bist_region_side  west
set bist_region_insts {u_bist_ctrl.*}

# Input ports drive a buffer at their pin (flow/common/eco.tcl).
set port_buffer_reach 20.0

# ------------------------------------------------------------------------------
# Stream buffer macros
# ------------------------------------------------------------------------------
# Macros 2k and 2k+1 hold the quarter of cluster k and stand level with it,
# mirrored so that their pins face east into the prefetch logic. The placer
# moves each by less than a track, so that its M4 pins lie on tracks.
set macro_pattern    fakeregfile_64x64
set buffer_west      4.320
set macro_halo_x     1.080
set macro_halo_y     0.540

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layers_hor   {M4 M6}
set pin_layers_ver   {M5 M7}
set pins_west        {sin_*}
set pins_east        {sout_*}
set pins_north       {op_* ring_* tck trst_n tms tdi tdo clk rst_n}
set pins_south       {test_mode scan_*}
set quarter_buses {
  sin_data   128
  sout_data  128
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# M1 to M6 as in the cluster, M7 straps across the clusters' M6 pins, and an
# M8 and M9 mesh under the bumps. The via arrays get explicit pitches,
# because the generator's defaults break the rule deck's cut spacing
# (0.045 um for V6 and V7). A V7 cut is 0.032 um wide, so 0.080 um, the M8
# track pitch, clears it by 3 nm. No signal routes above M7, so the M8 and M9
# straps are 1.9 um wide, near the 2 um limit, with the 1 um spacing that
# straps over 1 um need. At 0.4 ohm a square this mesh carries the whole
# block's current from the bumps, which stand 71 um apart on each net.
set rail_width       0.018
set rail_pitch       0.540
set m5_width         0.120
set m5_spacing       0.072
set m5_pitch         5.400
set m5_offset        0.300
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.400
set m6_offset        0.513
set m7_width         0.544
set m7_spacing       0.320
set m7_pitch         4.800
set m7_offset        1.200
set m8_width         1.900
set m8_spacing       1.050
set m8_pitch         5.900
set m8_offset        1.000
set m9_width         1.900
set m9_spacing       1.050
set m9_pitch         5.900
set m9_offset        1.000
set cut_pitch_m6_m7  {0.340 0.080}
set cut_pitch_m7_m8  {0.080 0.080}
set cut_pitch_m8_m9  {0.114 0.114}
set macro_m5_width   0.120
set macro_m5_pitch   1.512
set macro_m5_offset  0.600

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# One array over the block, VDD and VSS alternating as on a checkerboard.
set bump_pitch       50.0
set bump_pad         20.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Cluster chains pass through the top from scan_in[11k+j] to scan_out[11k+j].
# The top's own 21 chains follow them.
set cluster_chains   11
set scan_enable      scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_exclude     {}
set scan_exclude_clocks {tck}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set min_route_layer  M2
set max_route_layer  M7

# ---------------------------------------------------------------- routing
# Design repair on global routes is left to the placement stage at the top.
set route_repair_design 0
