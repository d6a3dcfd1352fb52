source flow/common/corners.tcl
source flow/common/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/ncc_lane/setup.tcl

read_db $::env(BUILD_DIR)/base.odb
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/base.$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

# The rows between the buffer macros hold the datapath. The macros stand 1.08 um in
# from the core on each side and are 8.36 um wide.
set spare_pitch 15.0
set spare_regions {datapath 11.6 1.08 118.136 72.9}
source flow/common/spare.tcl


