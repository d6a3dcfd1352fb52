# Places ports one after another along the south or west edge, from the given
# start at the given pitch, taking the layers in turn. Returns the position after
# the last one.
proc place_edge_pins {ports edge layers start pitch} {
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
  return $position
}

# Expands port patterns into their bits, lowest first, in the order given.
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_name $port }]
    lappend bits {*}[lsort -dictionary $names]
  }
  return $bits
}

# The names of bits low to high of a bus.
proc bus_bits {bus low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}
