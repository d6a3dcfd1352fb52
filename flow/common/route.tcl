# GLOBAL ROUTE
# The route stops with an error where overflow is left.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(BUILD_DIR)/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $early_hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
global_connect

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only confirms that none fire.
check_antennas

# DETAILED ROUTE
# Setup and hold are repaired once more on extracted wires, which the top read up
# to 27 ps apart from its global routes.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
unset_dont_use $hold_cells
finish_detailed_route $::env(BUILD_DIR)/route_drc.rpt $route_setup_margin $hold_margin

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
check_placement
check_macros
check_supplies
