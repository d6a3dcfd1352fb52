set period 5000

# SHIFT CLOCK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode holds the scan enable and the test mode pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# The buffer macros have a typical view only, so they carry twice the OCV derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
