# Setup arrival at the driver of each net named in NETS, and at each input pin of the
# driver of each net named in DRIVERS, from a routed partition and its SPEF, at the
# corner of the Liberty files read. Writes 'NET name arrival_ps slack_ps' and
# 'PIN instance pin net arrival_ps' lines, each arrival taken on the worst setup path
# through the pin. Run in sta with LIBS, NETLIST, SPEF, SDC, NETS, DRIVERS and OUT set.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ncc_lane
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc worst_arrival {pin} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    error "net arrival: [get_full_name $pin] is on [llength $paths] timed paths"
  }
  foreach point [get_property [lindex $paths 0] points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [get_property $point arrival]
    }
  }
  error "net arrival: the worst path through [get_full_name $pin] does not list it"
}

proc read_names {path} {
  set source [open $path]
  set names [split [string trim [read $source]] "\n"]
  close $source
  return $names
}
set names [read_names $::env(NETS)]
set with_pins [read_names $::env(DRIVERS)]
set out [open $::env(OUT) w]
foreach name $names {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "net arrival: $name has [llength $drivers] driver pins"
  }
  set driver [lindex $drivers 0]
  puts $out [format "NET %s %.1f %.1f" $name [worst_arrival $driver] [get_property $driver slack_max]]
  if {[lsearch -exact $with_pins $name] < 0} {
    continue
  }
  set instance [get_cells -of_objects $driver]
  foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "net arrival: [get_full_name $pin] is not connected"
    }
    puts $out [format "PIN %s %s %s %.1f" [get_full_name $instance] [get_property $pin lib_pin_name] \
      [get_full_name $net] [worst_arrival $pin]]
  }
}
close $out
puts "NET ARRIVAL END [llength $names] nets, [llength $with_pins] drivers"
