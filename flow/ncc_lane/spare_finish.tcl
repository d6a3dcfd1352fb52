source flow/common/corners.tcl
source flow/common/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/ncc_lane/setup.tcl
source flow/common/physical.tcl

# The spare level comes back as a DEF from the held-net route of its tie nets, and the
# database is written from it here. A DEF carries no supply rules, so they are set again.
read_def $::env(BUILD_DIR)/ties/final.def
source flow/common/supply_pins.tcl
move_supply_pins_last
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# A DEF has no core area, so it is set again from the floorplan.
lassign $core_area core_x1 core_y1 core_x2 core_y2
[ord::get_db_block] setCoreArea [odb::Rect [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $core_y1] \
  [ord::microns_to_dbu $core_x2] [ord::microns_to_dbu $core_y2]]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

source flow/common/spare_finish.tcl

write_db $::env(BUILD_DIR)/route.odb
