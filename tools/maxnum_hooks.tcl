# Layout steps of the release 1.1 ECO that take the layout program's own options.

# SIZING OF THE CHANGED PATHS
# Sizes and threshold swaps alone, on the cells that are not held by dont_touch: no
# buffer, pin swap, remap or move, so that no net outside the sized cells changes.
proc repair_eco_sizes {setup_margin} {
  set_opt_config -keep_logic 1 -copy_registers off
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} \
    -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_cell_moves \
    -copy_registers off
}
