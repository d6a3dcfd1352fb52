source flow/common/physical.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/saimaa_ncc/setup.tcl

read_verilog $::env(NETLIST)
link_design saimaa_ncc
read_constraints $::env(SDC)
source flow/common/parasitics.tcl

# OUTLINE
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# PARTITIONS
# All four stand R0, so that their pins face the hub: u_lane1 over the hub's east
# part, u_lane0, u_lane2 and u_lane3 in a column over its west part.
foreach {name x y} $partitions {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# COMMAND QUEUE
# The three queue macros are stacked at the west edge beside the command pins, with
# their pins facing east into the hub.
lassign $core_outline core_x1 core_y1
set queue [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_32x46"] { get_full_name $cell }]]
set x [snap [expr {$core_x1 + $macro_halo}] $macro_grid_x]
set y [snap 8.64 $macro_grid_y]
foreach macro $queue {
  place_macro -macro_name $macro -location [list $x $y] -orientation MY -exact
  set y [expr {$y + 16.8 + 2.16}]
}
set queue_pins [expr {$x + 6.08 + $macro_halo + 0.5}]
create_blockage -region [list $queue_pins 8.64 [expr {$queue_pins + $pin_band_width}] [expr {$y - 2.16}]] \
  -max_density $pin_band_density

# TLB
# The TLB stands at the east end of the hub's west part, next to the arbiter and the
# address pins at the step, with its pins facing west into the hub.
set tlb [get_full_name [get_cells -filter "ref_name == fakeram7_64x256"]]
set tlb_x [snap [expr {134 - 33.25 - 2 * $macro_halo}] $macro_grid_x]
set tlb_y [snap 17.28 $macro_grid_y]
place_macro -macro_name $tlb -location [list $tlb_x $tlb_y] -orientation R0 -exact
set tlb_pins [expr {$tlb_x - $macro_halo - 0.5}]
create_blockage -region [list [expr {$tlb_pins - $pin_band_width}] $tlb_y $tlb_pins [expr {$tlb_y + 46.8}]] \
  -max_density $pin_band_density

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Slivers of rows between the partitions and the core edge are dropped, because they
# hold no useful cell and the mesh cannot reach them.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_size -row_min_height $row_min_size

# POWER
source flow/saimaa_ncc/pdn.tcl

# SOUTH PINS
# The data-array buses are ordered by the partition that they serve, partitions 0,
# 2 and 3 under the west column and partition 1 under the east part. Each group
# runs read data, then byte enables, then write data, as the partition's staging
# pins lie west of its drain pins. Address, handshakes, the LLC arbitration pins and
# the core clock follow at the step, beside the TLB.
proc lane_bus_bits {lane} {
  concat [bus_bits da_rsp_rdata [expr {128 * $lane}] [expr {128 * $lane + 127}]] \
    [bus_bits da_req_wbe [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [bus_bits da_req_wdata [expr {128 * $lane}] [expr {128 * $lane + 127}]]
}
set x 6
foreach lane {0 2 3} {
  set x [place_edge_pins [lane_bus_bits $lane] south $south_layers $x $south_pitch]
}
set step_pins [concat [port_bits {da_req_addr[*]}] \
  {da_req_valid da_req_ready da_req_write da_rsp_valid da_rsp_ready llc_req llc_fill llc_gnt core_rst_n core_clk}]
set x [place_edge_pins $step_pins south $south_layers $x $south_pitch]
if {$x > 139} {
  error "west column pins run to x = $x, into the step"
}
set x [place_edge_pins [lane_bus_bits 1] south $south_layers 146 $east_pitch]
if {$x > 276} {
  error "partition 1 pins run to x = $x, past the core"
}

# WEST PINS
# Test pins lowest, then the mesh clock and reset, the command port beside the
# queue macros, and the response port above it.
set west_pins [concat {scan_en test_mode} [port_bits {scan_in[*] scan_out[*]}] {mesh_clk mesh_rst_n} \
  [port_bits {cmd_valid cmd_ready cmd_flit[*] rsp_valid rsp_ready rsp_fault rsp_data[*]}]]
set y [place_edge_pins $west_pins west $west_layers 6 $west_pitch]
if {$y > 71} {
  error "west pins run to y = $y, past the hub"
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
