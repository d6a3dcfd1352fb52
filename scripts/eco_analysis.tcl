set corner $::env(CORNER)
set check [dict get {ss max ff min} $corner]

# LIBRARIES AND NETLISTS
# In a flat run the partition netlist comes first, so that each copy links to its
# gates and not to a timing view.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# PARASITICS
read_spef $::env(SPEF)
foreach instance $::env(INSTANCES) {
  read_spef -path $instance $::env(SPEF_PARTITION)
}

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# SUMMARY
puts [format "ANALYSIS %s %s %s worst %.1f total %.1f" $::env(LEVEL) $corner \
  [dict get {max setup min hold} $check] [worst_slack -$check] [total_negative_slack -$check]]
puts [format "ANALYSIS mean_clock_arrival core_clk %.2f" [mean_clock_arrival core_clk]]

# ENDPOINTS
# One line for each endpoint under the margin, worst path only: slack, start and
# end with the cell behind each ("port" for a port).
proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}

set out [open $::env(ENDPOINTS) w]
set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(MARGIN) -sort_by_slack]
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $out [format "%.2f\t%s\t%s\t%s\t%s" [get_property $end slack] \
    [get_full_name $start] [cell_of $start] [get_full_name $finish] [cell_of $finish]]
}
close $out
puts "ANALYSIS endpoints [llength $ends] under $::env(MARGIN) ps"

# WORST PATHS
report_checks -path_delay $check -group_path_count 3 -sort_by_slack -fields {slew cap fanout}
puts "ANALYSIS END"
