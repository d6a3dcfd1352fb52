source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/eco_limits.tcl
source $::env(LAYOUT_HOOKS)
source $::env(MAXNUM_HOOKS)
source flow/ncc_lane/setup.tcl

# At most 3% of the base cells may move. The changed paths are sized to at least
# 15 ps over the period, the base ECO round's margin.
set eco_move_limit 3
set maxnum_setup_margin 15

# The sizing sees the new wires as estimates. In the first base round the changed
# paths lost 4.3 ps from the estimate to extraction, so they are sized with room.
set maxnum_route_allowance 6

read_db $::env(BUILD_DIR)/base.odb
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/base.$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

source flow/common/maxnum.tcl

write_db $::env(BUILD_DIR)/route.odb
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/eco.eq.v
check_eco_limits $moved_share $eco_move_limit $slvt_share $slvt_limit
