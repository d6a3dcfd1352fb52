source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/ncc_lane/setup.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints $::env(SDC)
source flow/common/parasitics.tcl

# Every scan flop of the partition is on core_clk.
set scan_groups [list [dict get [scan_flops_by_clock] core_clk] $scan_chains]

source flow/common/place.tcl

report_stage place
write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/place.v

# EQUIVALENCE NETLIST
# The equivalence check holds scan_en low and compares no scan outputs, so they are
# taken off a copy of the netlist. The database is written already.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/place.eq.v
