source flow/common/physical.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/ncc_lane/setup.tcl

read_verilog $::env(NETLIST)
link_design ncc_lane
read_constraints $::env(SDC)
source flow/common/parasitics.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Operand buffers are stacked on the west side with their pins facing east (MY),
# result buffers on the east side facing west (R0), so that the datapath between
# them is fed from the south edge.
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
lassign $core_area core_x1 core_y1 core_x2 core_y2
set macro_w 8.36
set macro_h 33.6
set stack_y [snap [expr {($core_y1 + $core_y2 - 2 * $macro_h - $macro_gap) / 2}] $macro_grid_y]
set west_x [snap [expr {$core_x1 + $macro_halo}] $macro_grid_x]
set east_x [snap [expr {$core_x2 - $macro_halo - $macro_w}] $macro_grid_x]

# The result buffers' pins, on M4 at their west edge, would stand right under M5
# tracks, where the router drops a via onto a pin and touches the macro's own M4
# supply bar 24 nm away. Set 16 nm west, they fall between tracks, as the operand
# buffers' pins do.
set east_x [expr {$east_x - 0.016}]

foreach {pattern x orientation} [list $operand_buffers $west_x MY $result_buffers $east_x R0] {
  set macros [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" $pattern] { get_full_name $cell }]]
  if {[llength $macros] != 2} {
    error "expected two buffer macros matching $pattern, found: $macros"
  }
  set y $stack_y
  foreach macro $macros {
    place_macro -macro_name $macro -location [list $x $y] -orientation $orientation -exact
    set y [snap [expr {$y + $macro_h + $macro_gap + $macro_grid_y - 1e-3}] $macro_grid_y]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PIN-EDGE BANDS
# The bands start past the halo and the end caps of the rows, which a partial
# blockage may not cover.
set west_pins [expr {$west_x + $macro_w + $macro_halo + 0.5}]
set east_pins [expr {$east_x - $macro_halo - 0.5}]
set band_y2 [expr {$y - $macro_gap}]
create_blockage -region [list $west_pins $stack_y [expr {$west_pins + $pin_band_width}] $band_y2] \
  -max_density $pin_band_density
create_blockage -region [list [expr {$east_pins - $pin_band_width}] $stack_y $east_pins $band_y2] \
  -max_density $pin_band_density

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source flow/ncc_lane/pdn.tcl

# PINS
set x [expr {$core_x1 + 4}]
foreach group $pin_groups {
  set x [place_edge_pins [port_bits $group] south $pin_layer $x $pin_pitch]
  set x [expr {$x + $pin_group_gap}]
}
if {$x > $core_x2} {
  error "south pins run to x = $x, past the core"
}

# SCAN FLOPS
# Their scan inputs stay open until the chains are stitched after placement, so the
# constraints are checked first.
check_constrained
swap_scan_flops $scan_enable $unscanned

# CHECKS
check_macros
check_supplies

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
