source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/ncc_lane/setup.tcl
source flow/common/physical.tcl

# The metal-only layout comes as a DEF from the held-net route, so the level's
# database is written from it here, with the patch's figures.
read_def $::env(METAL_DEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

write_db $::env(BUILD_DIR)/route.odb
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/eco.eq.v
