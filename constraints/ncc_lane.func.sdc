# REVISION
# The 1.125 GHz revision sets these first and then sources this file.
if {![info exists period]} {
  set period 925
  set setup_uncertainty 28
  set input_budget [expr {0.55 * $period}]
  set output_budget [expr {0.65 * $period}]
}

# CORE CLOCK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/common.sdc

# The buffer macros have a typical view only, so they carry twice the OCV derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PARTITION PORTS
# Every input is registered at the south edge and every output leaves a register,
# so the top owns the wire between the hub and the pin. The longest such wire runs
# about 330 um from the port strip to u_lane3 and needs some 200 ps with repeaters,
# plus 60 ps clock to output at the hub. Inputs therefore arrive at 0.55 of the
# period and outputs must leave within 0.35 of it, which leaves the top 0.65.
source /opt/signoff/sdc.tcl
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
