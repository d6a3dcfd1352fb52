# Writes one mode's constraints as read on the routed layout at SS, with the port
# budgets resolved against the built tree, for a reader without the project's files.
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_SS_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.ss.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
