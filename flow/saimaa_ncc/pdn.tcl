# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails in the hub and the channels, and an M6 and M7 mesh over all. M5
# straps, which the partitions' own M5 cuts off, join the rails to the mesh, because
# a via stack from M2 to M7 cannot pass the M6 straps. M7 straps are the top's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 at the default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# PARTITIONS
# Each partition brings its supplies out as M5 straps, which the M6 mesh lands on.
# Over the partitions the M6 straps stand at twice the mesh's density, because a
# partition draws all of its current through these crossings: at the mesh's pitch
# the 130 x 73.98 um partitions saw 2.09% of static drop, against 1.26% here.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ncc_lane
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.9
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# HUB MACROS
# The queue and TLB macros have M4 supply bars, which M5 straps over each macro join
# to the mesh.
define_pdn_grid -name hub_macros -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid hub_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid hub_macros -layers {M4 M5}
add_pdn_connect -grid hub_macros -layers {M5 M6}

pdngen
