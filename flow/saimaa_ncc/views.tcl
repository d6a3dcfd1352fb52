source flow/common/checks.tcl
source flow/saimaa_ncc/setup.tcl

# One corner a session, as for the partition.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_VIEW_LIBS)] {
  read_liberty $lib
}
set corner $::env(VIEW_CORNER)
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.$corner.spef
set ::clock_tree_built 1

set ::skip_port_driver 1
read_constraints $::env(SDC)
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name saimaa_ncc_$corner -cell_name saimaa_ncc $::env(BUILD_DIR)/saimaa_ncc_$corner.lib

# ABSTRACT
# The abstract blocks each layer over the whole bounding box, the notch included,
# so every blockage is cut back to the L and the notch stays free for the chip.
if {$corner eq "ss"} {
  set lef $::env(BUILD_DIR)/saimaa_ncc.lef
  write_abstract_lef -bloat_occupied_layers $lef
  lassign $notch notch_x1 notch_y1 box_x2 box_y2
  set box "RECT  0 0 $box_x2 $box_y2 ;"
  set outline "RECT  0 0 $box_x2 $notch_y1 ;\n     RECT  0 $notch_y1 $notch_x1 $box_y2 ;"
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set cut [string map [list $box $outline] $text]
  if {$cut eq $text} {
    error "no blockage over the bounding box in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $cut
  close $channel
}
