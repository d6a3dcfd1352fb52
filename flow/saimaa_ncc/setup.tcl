# FLOORPLAN
# An L of 280 x 333.18 um whose northeast notch, from (140, 112.86) to (280, 333.18),
# holds the slice's tag pipeline. The core follows the L at 2.16 um inside the die.
set die_outline {0 0 280 0 280 112.86 140 112.86 140 333.18 0 333.18}
set core_outline {2.16 2.16 277.84 2.16 277.84 110.7 137.84 110.7 137.84 331.02 2.16 331.02}

# Partition corners stand on a 0.192 um grid, where the M5 and M7 tracks of both
# levels meet, so that the partition pins sit on the top's tracks. Each is within
# 0.2 um of the plan's corner, and chosen so that no channel grows over 12 um.
set partitions {
  u_lane1 145.920 33.024
  u_lane0 4.032 83.136
  u_lane2 4.032 168.96
  u_lane3 4.032 254.784
}
set planned_partitions {
  u_lane1 146 33
  u_lane0 4 83
  u_lane2 4 168.96
  u_lane3 4 254.78
}
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 1.08
set pin_band_width 5.0
set pin_band_density 50

# PINS
set south_layers {M5 M7}
set west_layers {M4 M6}
set south_pitch 0.144
set east_pitch 0.464
set west_pitch 0.192

# POWER
set tap_distance 25
set row_min_size 5

# SCAN
set scan_enable scan_en
# The two reset synchronizers, whose flops carry the only asynchronous clear, stay plain.
set unscanned {
  u_front_end.u_reset_ctrl.u_mesh_reset_sync.stage1*
  u_front_end.u_reset_ctrl.u_mesh_reset_sync.stage2*
  u_front_end.u_reset_ctrl.u_core_reset_sync.stage1*
  u_front_end.u_reset_ctrl.u_core_reset_sync.stage2*
}
set synchronizer_first_stages {*stage1*}
set scan_band 4.32
set core_chain {scan_in[16] scan_out[16]}
set mesh_chain {scan_in[17] scan_out[17]}
set scan_domains [list core_clk [list $core_chain] mesh_clk [list $mesh_chain]]
set scan_leaf_band 8.64

# Chains 0 to 15 start in the partitions, which the RTL joins to these ports. After
# the clock tree each is given a segment of hub core_clk flops behind the partition,
# which takes its length from the partition's stitching log, so that all 17 core_clk
# chains come near one length.
set partition_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend partition_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set partition_scan_chains [list core_clk $partition_chains]
set partition_scan_log [file join [file dirname $::env(BUILD_DIR)] ncc_lane cts.log]

# PLACEMENT
set place_density 0.6
set setup_margin 40
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
# The partitions stay on the tree, which balances them by the insertion delay of
# their timing view. The hub's macros are hung on the register tree after it.
set clocked_macros {fakeregfile_32x46 fakeram7_64x256}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set trunk_root_buffer BUFx24_ASAP7_75t_SL
set trunk_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_layers M6-M7
# The clock gates come from synthesis as ICGx1 in RVT, whose weak edge cost a
# buffer level below every gate. They are made SLVT ICGx4 before the tree is built.
set synthesized_clock_gate ICGx1_ASAP7_75t_R
set clock_gate ICGx4_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_sink_slew 60
set cts_setup_margin 30

# ROUTING
# Hold is repaired at SS and FF with 7 ps in hand on extracted wires, which sign-off
# read 2 ps tighter, and with 5 ps on estimated wires.
set hold_margin 7
set early_hold_margin 5
# Hold repair may also take the kit's delay cells, which the platform bars by name,
# because one of them stands in for several buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set route_setup_margin 20
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# TARGETS
# The hub's cells and macros may fill at most this share of the core outside the
# partitions, and SLVT at most this share of the cells. Channels between partitions
# are at most 12 um.
set utilization_limit 58
set slvt_limit 25
set channel_limit 12
set notch {140 112.86 280 333.18}
set south_ports {da_* llc_* core_clk core_rst_n}
set west_ports {cmd_* rsp_* mesh_clk mesh_rst_n scan_* test_mode}
