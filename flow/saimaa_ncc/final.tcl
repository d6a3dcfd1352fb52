source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/saimaa_ncc/setup.tcl

read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

source flow/common/final.tcl
