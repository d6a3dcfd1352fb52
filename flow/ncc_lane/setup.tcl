# FLOORPLAN
# 130 um wide, which the top's columns and channels fix. The height puts the routed
# cells, taps and the four macros at 54% of the core (266 rows), and leaves five rows
# above the macro stacks, where the M5 straps over the macros meet the rails.
set die_area {0 0 130 73.98}
set core_area {1.08 1.08 128.92 72.9}
set operand_buffers {*operand*}
set result_buffers {*result*}

# Macro corners are kept on a 2.16 um grid in y, where rows and M4 tracks meet,
# and on 0.432 um in x, where sites and M5 tracks meet.
set macro_grid_x 0.432
set macro_grid_y 2.16
# The two macros of a stack stand 0.96 um apart, inside each other's halo, so that
# rows remain above the stacks and the M5 straps over the macros reach the rails.
set macro_gap 0.96
set macro_halo 1.08

# Hold buffers for the macro inputs go in a band at each pin edge, held half empty.
set pin_band_width 5.0
set pin_band_density 50

# PINS
# West to east: staging feeds both buffers from the west half, compute control sits
# in the middle with the clock, and partials and drained lines leave at the east,
# next to the result buffers.
set pin_layer M5
set pin_pitch 0.288
set pin_group_gap 1.152
set pin_groups {
  {stage_valid stage_target stage_index[*] stage_data[*]}
  {issue_valid issue_reduce issue_first issue_last issue_parity issue_type[*] issue_op[*]
   issue_index[*] issue_scalar_en issue_scalar[*]}
  {lane_rst_n test_mode scan_en scan_in[*] core_clk scan_out[*]}
  {part_valid part_data[*]}
  {drain_valid drain_index[*] drain_data[*]}
}

# POWER
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set tap_distance 25

# SCAN
set scan_enable scan_en
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
  {scan_in[3] scan_out[3]}
}
set scan_band 4.32
set unscanned {}
set synchronizer_first_stages {*stage1*}
# After the clock tree the chains are stitched again, leaf buffer by leaf buffer, in
# bands about one leaf's span high.
set scan_domains [list core_clk $scan_chains]
set partition_scan_chains {}
set partition_scan_log {}
set scan_leaf_band 8.64

# PLACEMENT
set place_density 0.62
set setup_margin 40
set signal_layers M2-M5
set clock_layers M4-M5

# CLOCK TREE
# The skew bound keeps the port registers near the mean arrival, and the sink slew
# at SS keeps the clock pins under 60 ps at TT with room. Clock buffers are SLVT,
# which took the insertion delay from 214-226 ps to 178-187 ps, for about 230 cells.
set clocked_macros {fakeregfile_128x64}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
# The clock gates come from synthesis as ICGx1 in RVT, whose weak edge cost a
# buffer level below every gate. They are made SLVT ICGx4 before the tree is built.
set synthesized_clock_gate ICGx1_ASAP7_75t_R
set clock_gate ICGx4_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_sink_slew 60
set cts_setup_margin 30

# ROUTING
# Hold is repaired at SS and FF with 10 ps in hand on extracted wires, because a
# block's hold reads some 5 ps worse in flat timing than alone. The rounds on
# estimated wires keep only 5 ps, since every end that they padded to 10 ps and that
# came out of routing a little under it was padded again.
set hold_margin 10
set early_hold_margin 5
# Hold repair may also take the kit's delay cells, which the platform bars by name,
# because one of them stands in for several buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set route_setup_margin 20
# Fill comes in every flavour, since a gap takes the implant of its neighbours.
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# TARGETS
# Placed cells, taps and macros may fill at most this share of the core, and SLVT
# at most this share of the cells.
set utilization_limit 54
set slvt_limit 25
