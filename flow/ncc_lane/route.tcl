source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source $::env(LAYOUT_HOOKS)
source flow/ncc_lane/setup.tcl

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

source flow/common/route.tcl

report_stage route
write_db $::env(BUILD_DIR)/route.odb
