# Replaces every plain flop by its scan twin (DFFHQN to SDFH of the same drive and
# flavour) under the same name, and joins its scan enable. Flops whose names match a
# pattern in keep stay plain. The twins have only QN, as the plain flops do. The
# twin has more pins than the flop, so the instance is made anew rather than swapped.
proc swap_scan_flops {scan_enable keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set name [$inst getName]
    if {[matches_any $name $keep]} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped, [llength $kept] kept plain"
  return $swapped
}

# Orders the scan flops of one clock into chains by place and joins them from
# scan_in[k] to scan_out[k]. The flops are cut into vertical stripes of equal
# count, and each chain climbs the west half of its stripe and comes back down the
# east half, so that it starts and ends near the south edge where the scan pins are.
proc stitch_scan_chains {flops chains band avoid_last} {
  set block [ord::get_db_block]
  set count [llength $flops]
  set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set index 0
  foreach {scan_in scan_out} [concat {*}$chains] {
    set stripe [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    incr index
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band increasing] \
      [serpentine [lrange $stripe $half end] $band decreasing]]

    # A chain must not end on the first stage of a synchronizer.
    set last [lindex $order end]
    if {[matches_any [$last getName] $avoid_last]} {
      set order [concat [lrange $order 0 end-2] [list $last [lindex $order end-1]]]
    }

    set previous [port_net $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    drive_output $scan_out $previous
    puts "scan: chain $scan_in to $scan_out, [llength $order] flops"
  }
}

# Sorts {inst x y} entries into bands of the given height, alternating the direction
# of x from band to band, with the bands in increasing or decreasing y.
proc serpentine {entries band direction} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int([lindex $entry 2] / $band)}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "decreasing"} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {$east} {
      set row [lreverse $row]
    }
    set east [expr {!$east}]
    lappend order {*}[lmap entry $row { lindex $entry 0 }]
  }
  return $order
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The net on a port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net on an output pin, made if the pin has none.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hands an output port to a new driving net. The RTL ties scan outputs low, through
# a buffer or straight from a tie cell, and that tie is cut here.
proc drive_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

# The scan flops of the block, by the name of the clock port that they hang from.
# The walk back goes through clock gates and buffers.
proc scan_flops_by_clock {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend groups [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
  return $groups
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}
