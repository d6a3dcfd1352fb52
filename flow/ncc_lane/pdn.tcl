# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps over all, which are also the pins that
# the top's mesh lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The buffer macros bring their supplies out as M4 bars across their width, which
# the M5 straps above join.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
