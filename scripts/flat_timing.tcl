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

# MESH RESET TO THE MESH PORTS
# The mesh reset takes cmd_ready and rsp_valid down through the clear of its synchronizer,
# an arc that timing leaves out by default. With it enabled, the paths from mesh_rst_n to
# both ports are timed against the constraints' bound on the reset ports. A path that is
# not found prints no figure, which fails the check.
if {$corner eq "ss"} {
  set sta_preset_clear_arcs_enabled 1
  set ends [get_ports {cmd_ready rsp_valid}]
  set worst ""
  set total 0.0
  set found 0
  foreach end $ends {
    set path [find_timing_paths -from [get_ports mesh_rst_n] -to $end -path_delay max]
    if {![llength $path]} continue
    incr found
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$found == [llength $ends]} {
    puts "FLAT ss reset_ports $worst $total"
  }
  report_checks -path_delay max -from [get_ports mesh_rst_n] -to $ends -group_path_count 2 -endpoint_path_count 1
}
puts "FLAT END"
