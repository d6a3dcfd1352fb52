source constraints/saimaa_ncc.func.sdc

# A bound of 20 ps inside the NCC from mesh_rst_n to the gated mesh ports, which the
# synchronizer's clear and the port gates cannot meet.
set_max_delay 520 -from [get_ports mesh_rst_n] -to [get_ports {cmd_ready rsp_valid}]
