set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_SS_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# REGISTERS
# Registers pair by name with the RTL and hold its polarity, so that equivalence
# and the sign-off structure checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated by the RTL and stay, even where an enable is constant.
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# FLAVOURS
# The leakiest flavour is priced up so that SLVT stays near 16% of the cells, under
# the cap of 25% with room for repair; the default price gave 35%.
set_layout_estimate -figures {leak_price 0.15}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v
