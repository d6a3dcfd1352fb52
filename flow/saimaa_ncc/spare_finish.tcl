source flow/common/corners.tcl
source flow/common/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/saimaa_ncc/setup.tcl
source flow/common/physical.tcl

# The spare level comes back as a DEF from the held-net route of its tie nets, and the
# database is written from it here. A DEF carries no supply rules, so they are set again.
read_def $::env(BUILD_DIR)/ties/final.def
source flow/common/supply_pins.tcl
move_supply_pins_last
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# A DEF has no core area, and the rows alone stop short of the partitions' edges.
set core_x [lmap {x y} $core_outline { set x }]
set core_y [lmap {x y} $core_outline { set y }]
[ord::get_db_block] setCoreArea [odb::Rect [ord::microns_to_dbu [tcl::mathfunc::min {*}$core_x]] \
  [ord::microns_to_dbu [tcl::mathfunc::min {*}$core_y]] [ord::microns_to_dbu [tcl::mathfunc::max {*}$core_x]] \
  [ord::microns_to_dbu [tcl::mathfunc::max {*}$core_y]]]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

source flow/common/spare_finish.tcl

write_db $::env(BUILD_DIR)/route.odb
