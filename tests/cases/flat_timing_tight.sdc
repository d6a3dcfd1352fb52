source constraints/saimaa_ncc.func.sdc

# Half a period of uncertainty, which no path meets at either corner.
set_clock_uncertainty -setup 460 [get_clocks {core_clk mesh_clk}]
set_clock_uncertainty -hold 460 [get_clocks {core_clk mesh_clk}]
