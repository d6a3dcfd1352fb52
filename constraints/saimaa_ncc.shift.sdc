set period 5000

# SHIFT CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name mesh_clk -period $period [get_ports mesh_clk]
set_clock_uncertainty -setup 150 [get_clocks {core_clk mesh_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mesh_clk}]

# Shift mode holds the scan enable and the test mode pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# The command queue and TLB macros have a typical view only, so they carry twice the
# OCV derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mesh_outside [at_mean_arrival mesh_clk]

# PORTS
# Chain 17 and the command and response ports are on mesh_clk, all else on core_clk.
set core_inputs [get_ports {da_rsp_valid da_rsp_rdata[*] da_req_ready llc_req llc_fill scan_en test_mode}]
set core_outputs [get_ports {da_req_valid da_req_write da_req_addr[*] da_req_wdata[*] da_req_wbe[*] da_rsp_ready llc_gnt}]
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set mesh_inputs [get_ports {cmd_valid cmd_flit[*] rsp_ready scan_in[17]}]
set mesh_outputs [get_ports {cmd_ready rsp_valid rsp_data[*] rsp_fault scan_out[17]}]
set resets [get_ports {core_rst_n mesh_rst_n}]
set_input_delay {*}$core_outside -max 1000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$mesh_outside -max 1000 $mesh_inputs
set_input_delay {*}$mesh_outside -min 0 $mesh_inputs
set_output_delay {*}$mesh_outside -max 1000 $mesh_outputs
set_output_delay {*}$mesh_outside -min 0 $mesh_outputs

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift, and no chain crosses between them. The
# functional crossings keep their bound of one period and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks core_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mesh_clk]
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mesh_clk]

# RESETS
# The resets stay asynchronous in shift, where the test mode bypasses their
# synchronizers, and are held inactive by the tester.
set_input_delay 1000 -clock core_clk [get_ports core_rst_n]
set_input_delay 1000 -clock mesh_clk [get_ports mesh_rst_n]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
