source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/eco_limits.tcl
source $::env(LAYOUT_HOOKS)
source flow/saimaa_ncc/setup.tcl

# ECO SETTINGS
# Setup is repaired to 15 ps over the 1.125 GHz clock, so that rerouted nets and
# fill can take some back. At most 3% of the base cells may move.
set eco_setup_margin 15
set eco_move_limit 3

read_db $::env(BUILD_DIR)/base.odb
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/base.$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

source flow/common/eco.tcl

# The database and figures are written before the limits are checked, so that a
# round that breaks them can still be read.
write_db $::env(BUILD_DIR)/route.odb
write_eco_netlists
check_eco_limits $moved_share $eco_move_limit $slvt_share $slvt_limit
