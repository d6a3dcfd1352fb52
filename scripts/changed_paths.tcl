# The worst setup path at SS and hold path at FF to each register and output whose
# path runs through a changed cell, and every setup miss whose path runs through none.
# Run in sta with LIBS_SS, LIBS_FF, NETLIST, SPEF, SDC, CELLS (names of the changed
# cells, one a line) and OUT set.
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_verilog $::env(NETLIST)
link_design ncc_lane
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set source [open $::env(CELLS)]
set cells [lsort -unique [split [string trim [read $source]] "\n"]]
close $source
set pins [get_pins -of_objects [get_cells $cells] -filter "direction==output"]

set out [open $::env(OUT) w]
puts $out [format "changed cells %d, setup_ss %.1f ps, hold_ss %.1f ps, hold_ff %.1f ps" [llength $cells] \
  [worst_slack -corner ss -max] [worst_slack -corner ss -min] [worst_slack -corner ff -min]]
close $out
foreach {corner delay} {ss max ff min} {
  report_checks -through $pins -corner $corner -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $::env(OUT)
  report_checks -through $pins -corner $corner -path_delay $delay -format full_clock_expanded \
    -fields {cap slew fanout} >> $::env(OUT)
}

# A setup miss whose worst path touches no changed cell would be a loss outside the
# change.
set outside 0
set misses 0
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  incr misses
  set touched 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash > 0 && [lsearch -exact $cells [string range $name 0 [expr {$slash - 1}]]] >= 0} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    incr outside
    puts "CHANGED PATHS outside [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
}
puts "CHANGED PATHS setup misses: $misses endpoints"
puts "CHANGED PATHS END setup misses outside the change: $outside"
