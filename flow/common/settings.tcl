# ==============================================================================
# settings.tcl : settings shared by both levels
# ==============================================================================

set threads          4
set vt_flavors       {LVT RVT SLVT}
set site             asap7sc7p5t
set row_height       0.270
set site_width       0.054

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
set lockup_master    DLLx1_ASAP7_75t_L
set scan_mux_master  AO22x1_ASAP7_75t_L
set scan_inv_master  INVx2_ASAP7_75t_L
set scan_max_chain   600

# Flops with Q only (DFFHQx4, DFFLQx4) have no scan twin. DFFHQNx1 to x3 map
# to SDFHx1 to x3 one for one.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* ICGx*DC_ASAP7*
}

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------
set place_density      0.62
set setup_target_ps   -55
set min_clock_layer    M4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Skew is bounded by the port rule for registers on port paths (30 ps), so
# that the tree builder does not spend more of it on timing. Memory clock
# pins load 25 fF each, so every memory gets a buffer of its own.
# The tree is built of SLVT buffers up to BUFx24, because with LVT buffers up
# to BUFx12 the insertion delay missed its limit by about 100 ps (402.7 ps in
# V50). On R30's and V50's placements the tree builder's own latency fell
# from 227.8-246.2 to 175.2-191.5 ps in the cluster and from 357.2-377.7 to
# 292.9-309.9 ps at the top (runs/clock-tree-cells.rst).
set cts_buffers        {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                        BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer    BUFx24_ASAP7_75t_SL
set cts_max_skew       30
set macro_clock_pins   {rclk wclk}
set macro_clock_master BUFx8_ASAP7_75t_L

# Hardened blocks' clock pins on the tree (0) or on a feed of their own (1)
set block_clock_feed   0

# Hold inside a block reads a few ps worse in flat timing than alone, which
# the margin covers.
set hold_margin_ps     6
set route_repair_design 1

# Delay cells that hold repair may use besides the buffers, which the
# dont-use list bars from every other repair. The route stage can leave hold
# to the ECO on the extracted wires.
set hold_cells         {}
set route_hold_repair  1

# The ECO's repair pass takes out hold cells that the extracted wires do not
# need, keeping this guard (ps) over the hold margin; empty for none.
set hold_trim_guard_ps ""

# An input port whose nearest load stands farther than this (um) from its pin
# gets a buffer at the pin in the ECO stage (flow/common/eco.tcl); empty for
# none. The top sets it.
set port_buffer_reach  ""
set port_buffer_cell   BUFx4_ASAP7_75t_L
set port_buffer_span   80.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Global routing keeps this share of each layer's tracks free for detailed
# routing. Less is kept on M4 to M6, which carry the nets across the macro
# columns.
set route_adjustments {
  M2  0.25
  M3  0.25
  M4  0.15
  M5  0.15
  M6  0.15
}

# Filler cells carry only the rails, so they can follow the detailed route.
# Each threshold voltage has its own implant, which the filler next to a cell
# must continue.
set fill_masters {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# The ECO keeps a little setup in hand for the wires that it changes.
set eco_setup_margin_ps 5

# ------------------------------------------------------------------------------
# Block outline
# ------------------------------------------------------------------------------
# The four clusters stand in one column with plain channels between them, and
# the top's logic fills the strips around the column. The block is 1.2 times
# as tall as wide. The cluster takes the height that gives that ratio, and
# where that is less than its macro bands need, the top's west and east
# strips widen instead.
set aspect           1.2
set west_strip       22.032
set east_strip       19.980
set north_rows       74
set south_rows       16
set channel_rows     22
set top_margin_x     1.080
set top_margin_y     1.080
