# Layout steps that take the layout program's own commands or options. The flow
# scripts call these procs by name, so another program needs only this file anew.

# CLOCK TREE
# A bound on skew, which the tree would otherwise spend on timing, and on the slew
# at the register clock pins. Buffers alone, so that every net below a clock net
# carries its polarity.
proc build_clock_tree {root_buffer buffers max_skew max_sink_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -no_inverters \
    -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# DETAILED ROUTE
# Mends the markers that the route leaves, repairs setup and hold once more on
# extracted wires, with routing after each round, and writes the markers left.
proc finish_detailed_route {report setup_margin hold_margin} {
  finish_route
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  detailed_route -check_only -output_drc $report
}

# TRUNK
# A tree on the given nets alone, each taken as the root of its own tree, and the
# routing layers that those nets and the nets behind their new buffers keep to.
proc build_clock_trunk {nets root_buffer buffers max_skew layers} {
  set_net_routing -layers $layers [get_nets $nets]
  clock_tree_synthesis -clk_nets $nets -root_buf $root_buffer -buf_list $buffers -no_inverters \
    -max_skew $max_skew
}

# ECO REPAIR
# Setup repair by sizes, threshold swaps and buffers alone: no pin swap, no logic
# rebuilt, no gate or register copied, no buffer taken out and no cell moved, so
# that the netlist keeps to the frozen logic and only new and resized cells are
# placed after.
proc repair_eco_setup {setup_margin} {
  set_opt_config -keep_logic 1 -copy_registers off
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap buffer} \
    -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_cell_moves \
    -copy_registers off
}

proc repair_eco_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_cell_moves -copy_registers off
}

# ECO ROUTE
# Mends the markers that the incremental route leaves and writes those left.
proc check_eco_route {report} {
  finish_route
  detailed_route -check_only -output_drc $report
}
