source flow/common/checks.tcl

# One corner a session, or every view would take the slow clock to output.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_SS_LIBS)] {
  read_liberty $lib
}
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
if {$stage eq "final"} {
  read_spef $::env(BUILD_DIR)/final.$corner.spef
  set ::clock_tree_built 1
}

# The model leaves the port driver out, or every arc would carry the slow buffer.
set ::skip_port_driver 1
read_constraints $::env(SDC)
source flow/common/parasitics.tcl
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ncc_lane_$corner -cell_name ncc_lane $::env(BUILD_DIR)/ncc_lane_$corner.lib

# ABSTRACT
# The partition owns M1 to M5 over its whole outline, and the top routes above it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/ncc_lane.lef
}
