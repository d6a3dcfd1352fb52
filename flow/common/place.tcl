# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repairs keep each cell's flavour as synthesis chose it, so that SLVT stays under
# its cap of 25%. Left free, they took the partition from 16% to 31%.
set_opt_config -keep_sizing_vt 1

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
foreach {flops chains} $scan_groups {
  stitch_scan_chains $flops $chains [ord::microns_to_dbu $scan_band] $synchronizer_first_stages
}
global_placement -incremental -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring

# CHECKS
check_placement
check_macros
check_supplies
check_constrained
