# ==============================================================================
# pdn.tcl : top power grid, M1 to M9
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid and mesh
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# The M7 straps cross each cluster and drop onto its M6 supply pins.
define_pdn_grid -name clusters -voltage_domains CORE -macro -cells $cluster_master \
  -halo [list $cluster_halo_x 0 $cluster_halo_x 0]

add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# ------------------------------------------------------------------------------
# Stream buffer macros
# ------------------------------------------------------------------------------
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

add_pdn_stripe -grid buffers -layer M5 -width $macro_m5_width -spacing $m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset

add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen
