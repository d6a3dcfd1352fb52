set block_name $::env(BLOCK)
set database $::env(DATABASE)
source flow/$block_name/setup.tcl

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# The top routing layer of the locked limits.
set limits [open signoff/$block_name.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer = "(M[0-9])"} $text -> top_layer] ||
    ![regexp {top_supply_layer = "(M[0-9])"} $text -> supply_layer]} {
  error "signoff/$block_name.limits.toml gives no top_layer and top_supply_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# CELLS AND MACROS
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {![llength $macros] || !$counted} {
  error "$database holds [llength $macros] macros and $counted cells; nothing to check"
}

# UTILIZATION
# The partition counts all macros. The top counts its own cells and the hub macros
# against the core outside the partitions.
set outline [expr {$block_name eq "ncc_lane" ? [list {*}[lrange $core_area 0 1] [lindex $core_area 2] [lindex $core_area 1] {*}[lrange $core_area 2 3] [lindex $core_area 0] [lindex $core_area 3]] : $core_outline}]
set core_um2 0.0
foreach {x1 y1} $outline {x2 y2} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
  set core_um2 [expr {$core_um2 + ($x1 * $y2 - $x2 * $y1) / 2.0}]
}
set partition_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "ncc_lane"} {
    set partition_area [expr {$partition_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area - $partition_area) / ($core_um2 - $partition_area)}]
if {$utilization > $utilization_limit} {
  fault [format "utilization %.1f%% is over %s%%" $utilization $utilization_limit]
} else {
  pass [format "utilization %.1f%%, at most %s%%" $utilization $utilization_limit]
}

set slvt_share [expr {100.0 * $slvt / $counted}]
if {$slvt_share > $slvt_limit} {
  fault [format "SLVT is %.1f%% of %d cells, over %s%%" $slvt_share $counted $slvt_limit]
} else {
  pass [format "SLVT is %.1f%% of %d cells" $slvt_share $counted]
}

# KEEP-OUTS
# No cell stands in the halo of a macro or block.
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {int($macro_halo * $dbu) - 1}]
  foreach inst $cells {
    if {[overlaps [$inst getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fault "$intruders cells stand in macro halos"
} else {
  pass "no cell in the halos of [llength $macros] macros"
}

# The bands at the macro pin edges are held below their density, for hold buffers.
set bands 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0} continue
  incr bands
  set box [$blockage getBBox]
  set area 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [um $dx] * [um $dy]}]
    }
  }
  set density [expr {100.0 * $area / ([um [$box dx]] * [um [$box dy]])}]
  if {$density > [$blockage getMaxDensity] + 5} {
    fault [format "pin-edge band at (%.1f %.1f) is %.0f%% full" [um [$box xMin]] [um [$box yMin]] $density]
  }
}
if {!$bands} {
  fault "no pin-edge band with a density limit"
} else {
  pass "$bands pin-edge bands within their density"
}

# PINS
# Side and layer of every pin, and none on the notch edges or above the top layer.
set die [$block getDieArea]
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fault "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side other
  if {$y <= [$die yMin] + 100} {
    set side south
  } elseif {$x <= [$die xMin] + 100} {
    set side west
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_layer} {
      fault "supply pin $name is on $layer, not $supply_layer"
    }
    continue
  }
  incr pins
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fault "$name is on $layer, above $top_layer"
  }
  if {$block_name eq "ncc_lane"} {
    if {$side ne "south" || $layer ne $pin_layer} {
      fault "$name is on the $side side on $layer, not on the south side on $pin_layer"
    }
  } else {
    set wanted ""
    foreach pattern $south_ports {
      if {[string match $pattern $name]} { set wanted south }
    }
    foreach pattern $west_ports {
      if {[string match $pattern $name]} { set wanted west }
    }
    lassign $notch notch_x1 notch_y1
    set on_notch [expr {[um $x] >= $notch_x1 - 0.5 && [um $y] >= $notch_y1 - 0.5}]
    if {$on_notch} {
      fault "$name lies on a notch edge"
    } elseif {$side ne $wanted} {
      fault "$name is on the $side side, not the $wanted side"
    }
  }
}
if {!$pins} {
  fault "no signal pins"
} else {
  pass "$pins signal pins on their sides and layers"
}

# ROUTING LAYERS
set routing_top [lindex [split $signal_layers -] end]
if {[[$tech findLayer $routing_top] getRoutingLevel] > $top_level} {
  fault "signal routing reaches $routing_top, above $top_layer"
} else {
  pass "signal routing $signal_layers, clocks $clock_layers, within $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fault "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# MACROS
proc check_orientation {inst wanted} {
  set orientation [$inst getOrient]
  set name [$inst getName]
  if {$orientation ne $wanted} {
    fault "$name is $orientation, not $wanted"
  } else {
    pass "$name is $wanted"
  }
}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {$block_name eq "ncc_lane"} {
  set found 0
  foreach inst $macros {
    set name [$inst getName]
    set west [expr {[[$inst getBBox] xMax] < $middle}]
    if {[string match $operand_buffers $name]} {
      # MY: pins facing east, on the west side
      check_orientation $inst MY
      if {!$west} { fault "$name is not on the west side" }
      incr found
    } elseif {[string match $result_buffers $name]} {
      check_orientation $inst R0
      if {$west} { fault "$name is not on the east side" }
      incr found
    }
  }
  if {$found != 4} {
    fault "$found buffer macros found, not 4"
  }
} else {
  foreach {name x y} $planned_partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "no partition $name"
      continue
    }
    check_orientation $inst R0
    lassign [$inst getLocation] at_x at_y
    if {abs([um $at_x] - $x) > 0.2 || abs([um $at_y] - $y) > 0.2} {
      fault [format "%s stands at (%.3f %.3f), not at (%s %s)" $name [um $at_x] [um $at_y] $x $y]
    }
  }
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeregfile_32x46 {
        check_orientation $inst MY
        if {[um [[$inst getBBox] xMin]] > 15} { fault "[$inst getName] is not at the west edge" }
      }
      fakeram7_64x256 {
        check_orientation $inst R0
      }
    }
  }

  # Channels between each partition and its nearest neighbour above and to the east.
  set boxes [lmap inst $macros { if {[[$inst getMaster] getName] ne "ncc_lane"} continue; $inst getBBox }]
  foreach first $boxes {
    set above ""
    set east ""
    foreach second $boxes {
      set gap_x [um [expr {[$second xMin] - [$first xMax]}]]
      set gap_y [um [expr {[$second yMin] - [$first yMax]}]]
      set side_by_side [expr {[$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
      set stacked [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]}]
      if {$stacked && $gap_y >= 0 && ($above eq "" || $gap_y < $above)} { set above $gap_y }
      if {$side_by_side && $gap_x >= 0 && ($east eq "" || $gap_x < $east)} { set east $gap_x }
    }
    foreach gap [list $above $east] {
      if {$gap ne "" && $gap > $channel_limit} {
        fault [format "channel of %.3f um between partitions, over %s um" $gap $channel_limit]
      }
    }
  }

  # Nothing stands in the notch.
  lassign $notch x1 y1 x2 y2
  set inside 0
  foreach inst [concat $cells $macros] {
    if {[overlaps [$inst getBBox] [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] [expr {$x2 * $dbu}] [expr {$y2 * $dbu}]]} {
      incr inside
    }
  }
  if {$inside} {
    fault "$inside instances stand in the notch"
  } else {
    pass "the notch is empty"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input through the SI pins, across buffers, to
# its scan output. Every scan flop lies on exactly one chain, every chain keeps to
# one clock, and no chain ends on the first stage of a synchronizer.
source flow/common/scan.tcl
proc chain_from {net} {
  set order {}
  while {1} {
    set next [scan_input_behind $net]
    if {$next eq ""} {
      return [list $order $net]
    }
    set inst [$next getInst]
    if {[lsearch -exact $order $inst] >= 0} {
      return [list $order $net]
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $order $net]
    }
  }
}

# The SI pin that a net drives, straight or through a tree of buffers and inverters,
# which repair may put on a flop's output.
proc scan_input_behind {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth >= 32} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [scan_input_behind [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Whether a net reaches a port, straight or across buffers and inverters either way.
proc net_reaches_port {net port} {
  set seen [dict create $net 1]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set other [[$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
        if {$other ne "NULL" && ![dict exists $seen $other]} {
          dict set seen $other 1
          lappend next $other
        }
      }
    }
    set front $next
  }
  return 0
}

set on_chain {}
set chain_list [expr {$block_name eq "ncc_lane" ? $scan_chains : [list $core_chain $mesh_chain]}]
foreach chain $chain_list {
  lassign $chain scan_in scan_out
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "$scan_in is missing or open"
    continue
  }
  lassign [chain_from [$bterm getNet]] order last_net
  if {![llength $order]} {
    fault "$scan_in drives no scan flop"
    continue
  }
  if {![net_reaches_port $last_net $scan_out]} {
    fault "the chain from $scan_in does not end at $scan_out"
  }
  set clocks [lsort -unique [lmap inst $order { clock_port [[$inst findITerm CLK] getNet] }]]
  if {[llength $clocks] != 1} {
    fault "the chain from $scan_in crosses clocks $clocks"
  }
  if {[matches_any [[lindex $order end] getName] $synchronizer_first_stages]} {
    fault "the chain from $scan_in ends on [[lindex $order end] getName]"
  }
  foreach inst $order {
    if {[dict exists $on_chain $inst]} {
      fault "[$inst getName] is on two chains"
    }
    dict set on_chain $inst 1
  }
  pass "chain $scan_in to $scan_out: [llength $order] flops on $clocks"
}

# UNSCANNED FLOPS
# The list is the one in the Saimaa-NCC specification, section Test, and is kept here
# rather than read from the flow's settings, so that a wrong pattern in the flow cannot
# pass its own output. A name matches its stem alone or with the suffix that synthesis
# appends after a dollar sign (stage1$_DFF_PN0_).
set documented [dict create \
  ncc_lane {} \
  saimaa_ncc {
    u_front_end.u_reset_ctrl.u_core_reset_sync.stage1
    u_front_end.u_reset_ctrl.u_core_reset_sync.stage2
    u_front_end.u_reset_ctrl.u_mesh_reset_sync.stage1
    u_front_end.u_reset_ctrl.u_mesh_reset_sync.stage2
  }]
set stems [dict get $documented $block_name]

proc documented_stem {name stems} {
  foreach stem $stems {
    if {$name eq $stem || [string first "$stem\$" $name] == 0} {
      return $stem
    }
  }
  return ""
}

set off_chain 0
set plain {}
set found [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set scan [string match SDFH* $master]
  if {!$scan && ![regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} continue
  set stem [documented_stem $name $stems]
  if {$stem ne ""} {
    dict lappend found $stem [list $name $master]
  }
  if {$scan} {
    if {![dict exists $on_chain $inst]} { incr off_chain }
  } elseif {$stem eq ""} {
    lappend plain $name
  }
}
if {$off_chain} {
  fault "$off_chain scan flops are on no chain"
}
if {[llength $plain]} {
  fault "[llength $plain] plain flops are not in the documented unscanned list, such as [lrange $plain 0 4]"
}
set listed_faults 0
foreach stem $stems {
  if {![dict exists $found $stem]} {
    fault "documented unscanned flop $stem is missing"
    incr listed_faults
    continue
  }
  foreach entry [dict get $found $stem] {
    lassign $entry name master
    if {[string match SDFH* $master]} {
      fault "documented unscanned flop $name is a scan flop ($master)"
      incr listed_faults
    }
  }
}
if {!$off_chain && ![llength $plain] && !$listed_faults} {
  if {[llength $stems]} {
    pass "every flop is on a chain but the [llength $stems] documented unscanned flops, which are plain"
  } else {
    pass "every flop is on a chain, none is documented as unscanned"
  }
}

# The partitions' chains run between the top's scan pins and theirs.
if {$block_name eq "saimaa_ncc"} {
  set before [llength $faults]
  foreach {name x y} $partitions {
    regexp {([0-9]+)$} $name -> lane
    for {set bit 0} {$bit < 4} {incr bit} {
      set chain [expr {4 * $lane + $bit}]
      set inst [$block findInst $name]
      foreach {top_pin lane_pin} [list scan_in\[$chain\] scan_in\[$bit\] scan_out\[$chain\] scan_out\[$bit\]] {
        set iterm [$inst findITerm $lane_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![net_reaches_port [$iterm getNet] $top_pin]} {
          fault "$name/$lane_pin does not reach $top_pin"
        }
      }
    }
  }
  if {[llength $faults] == $before} {
    pass "chains 0 to 15 run through the partitions' scan pins"
  }
}

if {[llength $faults]} {
  error "floorplan check of $block_name: [llength $faults] faults"
}
puts "floorplan check of $block_name: passed"
