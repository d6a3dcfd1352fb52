# MACRO CLOCKS
# Left on their nets, the macros get a tree of their own and are clocked far from
# the flops around them. Their clock pins are taken off before the tree is built
# and fed from beside the nearest leaf buffer after it.
set macro_clocks [detach_macro_clocks $clocked_macros]

# CLOCK TREE
resize_clock_gates $synthesized_clock_gate $clock_gate
set_routing_layers -signal $signal_layers -clock $clock_layers
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_sink_slew
attach_macro_clocks $macro_clocks $macro_clock_buffer
detailed_placement

# SCAN CHAINS
source flow/common/scan.tcl
restitch_scan_chains $scan_domains $partition_scan_chains $partition_scan_log \
  [ord::microns_to_dbu $scan_leaf_band] $synchronizer_first_stages

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which the
# tree has just set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Only hold repair may take the delay cells. Left free, slew and setup repair took
# some 2,800 of them at the top as repeaters.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $early_hold_margin
set_dont_use $hold_cells
detailed_placement
global_connect

# CHECKS
check_placement
check_macros
check_supplies
check_constrained
