# ==============================================================================
# pdn.tcl : cluster power grid, M1 to M6
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Register file macros
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their whole width. M5 straps over
# each macro cross every bar and meet the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
