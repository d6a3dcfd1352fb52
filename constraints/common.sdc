# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICALS
# The view-writing session leaves the driver out, because the timing model would
# otherwise fold the slow library's buffer into every arc of the partition.
if {![info exists ::skip_port_driver] || !$::skip_port_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]
