source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/ncc_lane/setup.tcl
source flow/common/physical.tcl

# The metal-only layout comes as a DEF from the held-net route, so the level's database
# is written from it here, with the revision's core area and supply pin order.
read_def $::env(METAL_DEF)
source flow/common/supply_pins.tcl
move_supply_pins_last
lassign $core_area core_x1 core_y1 core_x2 core_y2
[ord::get_db_block] setCoreArea [odb::Rect [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $core_y1] \
  [ord::microns_to_dbu $core_x2] [ord::microns_to_dbu $core_y2]]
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
