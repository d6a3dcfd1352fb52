source flow/common/corners.tcl
source flow/common/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/saimaa_ncc/setup.tcl

read_db $::env(BUILD_DIR)/base.odb
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/base.$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

# The hub fills the rows under the partitions. The channels are the 12 um gaps between
# stacked partitions and the column west of u_lane1; the strips of 2 to 4 um along
# the other partition edges take no group.
set spare_pitch 15.0
set spare_regions {
  hub     2.16   2.16    137.84 83.136
  hub     137.84 2.16    277.84 33.024
  channel 137.84 33.024  145.92 110.7
  channel 2.16   157.116 137.84 168.96
  channel 2.16   242.94  137.84 254.784
}
source flow/common/spare.tcl


