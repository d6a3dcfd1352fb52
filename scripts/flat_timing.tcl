set corner $::env(CORNER)
set top $::env(TOP)

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLISTS
# The partition netlist comes first, so that each copy links to its gates and not to a
# timing view.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# PARASITICS
if {$::env(SPEF_TOP) ne ""} {
  read_spef $::env(SPEF_TOP)
  foreach instance $::env(INSTANCES) {
    read_spef -path $instance $::env(SPEF_PARTITION)
  }
}

read_sdc $::env(SDC)
if {$::env(SPEF_TOP) ne ""} {
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
}

# RESULTS
puts "FLAT $corner setup [worst_slack -max] [total_negative_slack -max]"
puts "FLAT $corner hold [worst_slack -min] [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
puts "FLAT END"
