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

# With routed wires the clocks are propagated, and the port budgets count from the
# mean arrival of the built tree.
if {$::env(SPEF_TOP) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
# A driver whose net has no load, such as an unused carry of an adder, gets no
# wire and so no parasitics. Only drivers with loads count as unannotated.
if {$::env(SPEF_TOP) ne ""} {
  set_propagated_clock [all_clocks]
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded 0
  set unloaded 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net]])} {
      incr loaded
    } else {
      incr unloaded
    }
  }
  puts "Found $loaded unannotated drivers."
  puts "Left out $unloaded drivers without loads."
}

# RESULTS
puts "FLAT $corner setup [worst_slack -max] [total_negative_slack -max]"
puts "FLAT $corner hold [worst_slack -min] [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
puts "FLAT END"
