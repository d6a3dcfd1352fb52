# Worst setup slack at the driver of each net named in NETS, one 'NET name slack_ps'
# line a net, from a routed partition and its SPEF. Run in sta with LIBS, NETLIST,
# SPEF, SDC, NETS and OUT set.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ncc_lane
read_spef $::env(SPEF)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set source [open $::env(NETS)]
set names [split [string trim [read $source]] "\n"]
close $source
set out [open $::env(OUT) w]
foreach name $names {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "net slack: $name has [llength $drivers] driver pins"
  }
  puts $out [format "NET %s %.1f" $name [get_property $drivers slack_max]]
}
close $out
puts "NET SLACK END [llength $names] nets"
