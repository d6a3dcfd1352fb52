source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl
source $::env(LAYOUT_HOOKS)
source flow/common/reports.tcl
source flow/saimaa_ncc/setup.tcl

read_db $::env(BUILD_DIR)/place.odb
read_constraints $::env(SDC)
source flow/common/parasitics.tcl

source flow/common/cts.tcl

report_stage cts
write_db $::env(BUILD_DIR)/cts.odb
