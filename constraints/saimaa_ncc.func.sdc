# REVISION
# The 1.125 GHz revision sets these first and then sources this file.
if {![info exists core_period]} {
  set core_period 925
  set core_setup_uncertainty 28
  set array_budget 370
}
set mesh_period 1000

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks mesh_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mesh_clk}]

source constraints/common.sdc

# The command queue and TLB macros have a typical view only, so they carry twice the
# OCV derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mesh_outside [at_mean_arrival mesh_clk]

# DATA-ARRAY AND LLC PORTS
set core_inputs [get_ports {da_* llc_*} -filter "direction == input"]
set core_outputs [get_ports {da_* llc_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max $array_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $array_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# COMMAND AND RESPONSE PORTS
set mesh_inputs [get_ports {cmd_* rsp_*} -filter "direction == input"]
set mesh_outputs [get_ports {cmd_* rsp_*} -filter "direction == output"]
set_input_delay {*}$mesh_outside -max 500 $mesh_inputs
set_input_delay {*}$mesh_outside -min 0 $mesh_inputs
set_output_delay {*}$mesh_outside -max 500 $mesh_outputs
set_output_delay {*}$mesh_outside -min 0 $mesh_outputs

# TEST PORTS
# Chains 0 to 15 run through the partitions and chain 16 through the hub on core_clk,
# chain 17 on mesh_clk. In this mode the test pins stand still, so a tenth of the
# period outside is enough and leaves the scan enable tree to the far partition
# most of the cycle.
set test_core_inputs {}
set test_core_outputs {}
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend test_core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend test_core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set test_budget [expr {0.1 * $core_period}]
set_input_delay {*}$core_outside -max $test_budget $test_core_inputs
set_input_delay {*}$core_outside -min 0 $test_core_inputs
set_output_delay {*}$core_outside -max $test_budget $test_core_outputs
set_output_delay {*}$core_outside -min 0 $test_core_outputs
set_input_delay {*}$mesh_outside -max $test_budget [get_ports {scan_in[17]}]
set_input_delay {*}$mesh_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$mesh_outside -max $test_budget [get_ports {scan_out[17]}]
set_output_delay {*}$mesh_outside -min 0 [get_ports {scan_out[17]}]

# The scan enable and the test mode reach registers of both clocks, and are timed
# against each, so that every one of those registers keeps its hold check.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $test_budget $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$mesh_outside -max $test_budget $test_controls -add_delay
set_input_delay {*}$mesh_outside -min 0 $test_controls -add_delay

# CLOCK CROSSINGS
# core_clk and mesh_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or a queue macro with Gray-coded pointers, so it needs no hold check,
# and its setup is bounded to one core period so that pointer bits cross together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mesh_clk]
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mesh_clk]

# RESETS
# core_rst_n and mesh_rst_n assert asynchronously and are released through their
# synchronizers, so they have no hold check and one core period for their setup.
# They arrive with their own clock's edge, which starts the bound.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mesh_clk [get_ports mesh_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n mesh_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mesh_rst_n}]
