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

# Hands an output port to a new driving net and returns the net that drove it. The
# RTL ties scan outputs low, through a buffer or straight from a tie cell, and that
# tie is cut here.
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
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  return $old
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

# Orders every chain again once the clock tree is built. Chains stitched by place
# alone hop from branch to branch of the tree, and each hop sees the whole OCV gap
# between two leaves as hold. Here the flops are taken in the groups that share a
# leaf buffer, so that nearly every link is clocked from one net. A chain that
# starts in a partition is given a segment of this level's flops after the
# partition's own chain, which balances it against the level's own chains of that
# clock. Buffers left driving nothing by the old links are removed.
proc restitch_scan_chains {domains through_partitions partition_log band avoid_last} {
  set by_clock [scan_flops_by_clock]
  foreach clock [dict keys $by_clock] {
    if {![dict exists $domains $clock]} {
      error "scan flops hang from clock '$clock', which has no chain"
    }
  }

  set freed {}
  dict for {clock chains} $domains {
    set flops {}
    if {[dict exists $by_clock $clock]} {
      set flops [dict get $by_clock $clock]
    }
    set pool [leaf_clusters $flops]
    set leaves [llength $pool]
    set orders {}

    # SEGMENTS AFTER THE PARTITIONS
    if {[dict exists $through_partitions $clock]} {
      set segments [partition_segments [dict get $through_partitions $clock] $partition_log \
        [llength $flops] [llength $chains]]
      set pool [pick_segments segments $pool]
      foreach segment $segments {
        lassign $segment scan_in scan_out source inside partition order
        set order [keep_off_end $order $avoid_last]
        lappend freed {*}[connect_chain $source $order $scan_out]
        lappend orders $order
        puts "scan: chain $scan_in to $scan_out, [expr {$inside + [llength $order]}] flops,\
          $inside of them in $partition"
      }
    }

    # OWN CHAINS
    lassign [port_location [lindex $chains 0 0]] x y
    set order [stripe_order $pool [llength $chains] $band $x $y]
    set count [llength $order]
    set index 0
    foreach chain $chains {
      lassign $chain scan_in scan_out
      set first [expr {$index * $count / [llength $chains]}]
      incr index
      set chain_order [lrange $order $first [expr {$index * $count / [llength $chains] - 1}]]
      set chain_order [keep_off_end $chain_order $avoid_last]
      lappend freed {*}[connect_chain [port_net $scan_in] $chain_order $scan_out]
      lappend orders $chain_order
      puts "scan: chain $scan_in to $scan_out, [llength $chain_order] flops"
    }

    # LINKS
    set links 0
    set changes 0
    set length 0
    foreach order $orders {
      foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        incr links
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
          incr changes
        }
        lassign [$from getLocation] from_x from_y
        lassign [$to getLocation] to_x to_y
        incr length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
      }
    }
    puts [format "scan: %s, %d flops under %d leaf buffers, %d of %d links change leaf, %.0f um of links" \
      $clock [llength $flops] $leaves $changes $links [ord::dbu_to_microns $length]]
  }
  puts "scan: [remove_dangling_buffers $freed] buffers left without load removed"
}

# The flops in groups by clock net, each group as {x y flops} about its centre.
proc leaf_clusters {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set clusters {}
  foreach members [dict values $groups] {
    lappend clusters [flop_cluster $members]
  }
  return $clusters
}

proc flop_cluster {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  set count [llength $flops]
  list [expr {$x / $count}] [expr {$y / $count}] $flops
}

# Nearest neighbour first, from the given point.
proc walk_cluster {flops x y} {
  set left [lmap inst $flops { list $inst {*}[$inst getLocation] }]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $left {
      lassign $entry inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# The clusters in vertical stripes of equal flop count, one a chain, each climbing
# the west half of its stripe and coming back down the east half, as the first
# stitching does with single flops.
proc stripe_order {clusters stripes band x y} {
  set total 0
  foreach cluster $clusters {
    incr total [llength [lindex $cluster 2]]
  }
  set groups {}
  set done 0
  foreach entry [lsort -real -index 1 [lmap cluster $clusters { list $cluster {*}[lrange $cluster 0 1] }]] {
    set size [llength [lindex $entry 0 2]]
    dict lappend groups [expr {min($stripes - 1, int(($done + $size / 2.0) * $stripes / max($total, 1)))}] $entry
    incr done $size
  }

  set sequence {}
  foreach stripe [lsort -integer [dict keys $groups]] {
    set entries [dict get $groups $stripe]
    set count 0
    foreach entry $entries {
      incr count [llength [lindex $entry 0 2]]
    }
    set west {}
    set east {}
    set done 0
    foreach entry $entries {
      set size [llength [lindex $entry 0 2]]
      if {$done + $size / 2.0 < $count / 2.0} {
        lappend west $entry
      } else {
        lappend east $entry
      }
      incr done $size
    }
    lappend sequence {*}[serpentine $west $band increasing] {*}[serpentine $east $band decreasing]
  }

  set order {}
  foreach cluster $sequence {
    set walked [walk_cluster [lindex $cluster 2] $x $y]
    lappend order {*}$walked
    lassign [[lindex $walked end] getLocation] x y
  }
  return $order
}

# One entry {scan_in scan_out source inside partition order need} for each chain
# through a partition. The source is the net on the partition's scan output, inside
# is the chain's length there, and need is the count of this level's flops that
# brings it to the mean length of the clock's chains. The order is filled later.
proc partition_segments {chains log own_flops own_chains} {
  set lengths [partition_chain_lengths $log]
  set total $own_flops
  set segments {}
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set pin [partition_source $scan_out]
    if {![regexp {\[(\d+)\]$} [[$pin getMTerm] getName] -> index] || ![dict exists $lengths $index]} {
      error "$log gives no length for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set inside [dict get $lengths $index]
    incr total $inside
    lappend segments [list $scan_in $scan_out [$pin getNet] $inside [[$pin getInst] getName] {}]
  }
  set target [expr {round(double($total) / ([llength $chains] + $own_chains))}]
  return [lmap segment $segments { lappend segment [expr {max(0, $target - [lindex $segment 3])}] }]
}

# Fills the segments from the pool in turns of one cluster each, so that no chain
# takes all the flops along the common way to the scan outputs. Each segment grows
# from both of its ends in turn: from the partition pin towards the scan output
# port, and from the port towards the pin, so that it starts near the one and ends
# near the other. Each turn takes the cluster that is near the end that grows and
# leads towards the other. A cluster larger than the need is split. Returns what
# is left of the pool.
proc pick_segments {segments_name pool} {
  upvar 1 $segments_name segments
  set ends {}
  foreach segment $segments {
    set pin [lrange [[partition_source [lindex $segment 1]] getAvgXY] 1 2]
    set port [port_location [lindex $segment 1]]
    lappend ends [list $pin $port {} $port $pin {}]
  }
  set needs [lmap segment $segments { lindex $segment 6 }]

  set turn 0
  set busy 1
  while {$busy && [llength $pool]} {
    set busy 0
    for {set index 0} {$index < [llength $segments] && [llength $pool]} {incr index} {
      set need [lindex $needs $index]
      if {$need == 0} continue
      set busy 1
      set side [expr {3 * ($turn % 2)}]
      lassign [lrange [lindex $ends $index] $side [expr {$side + 2}]] point goal order
      lassign $point x y
      lassign $goal goal_x goal_y
      set best 0
      set best_score 1e30
      set position 0
      foreach cluster $pool {
        lassign $cluster cluster_x cluster_y
        set score [expr {1.5 * (abs($cluster_x - $x) + abs($cluster_y - $y)) \
          + abs($cluster_x - $goal_x) + abs($cluster_y - $goal_y)}]
        if {$score < $best_score} {
          set best $position
          set best_score $score
        }
        incr position
      }
      set walked [walk_cluster [lindex $pool $best 2] $x $y]
      set taken [lrange $walked 0 [expr {$need - 1}]]
      set rest [lrange $walked $need end]
      if {[llength $rest]} {
        lset pool $best [flop_cluster $rest]
      } else {
        set pool [lreplace $pool $best $best]
      }
      lappend order {*}$taken
      lset ends $index [lreplace [lindex $ends $index] $side [expr {$side + 2}] \
        [[lindex $taken end] getLocation] $goal $order]
      lset needs $index [expr {$need - [llength $taken]}]
    }
    incr turn
  }

  set index 0
  foreach end $ends {
    set order [concat [lindex $end 2] [lreverse [lindex $end 5]]]
    lset segments $index [lreplace [lindex $segments $index] 5 6 $order]
    incr index
  }
  return $pool
}

# Chain lengths that a partition's stitching printed, by scan input bit.
proc partition_chain_lengths {log} {
  if {![file readable $log]} {
    error "no partition stitching log $log"
  }
  set lengths {}
  set handle [open $log]
  while {[gets $handle line] >= 0} {
    if {[regexp {^scan: chain scan_in\[(\d+)\] to scan_out\[\d+\], (\d+) flops} $line -> index length]} {
      dict set lengths $index $length
    }
  }
  close $handle
  if {![dict size $lengths]} {
    error "$log reports no stitched chain"
  }
  return $lengths
}

# The partition pin that drives a scan output port, behind the port buffer and
# any repair buffers.
proc partition_source {scan_out} {
  set net [[[ord::get_db_block] findBTerm $scan_out] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  error "$scan_out is not driven by a partition's scan output"
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on the first stage of a synchronizer, so the last flop that
# is not one is moved to the end.
proc keep_off_end {order patterns} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![matches_any [[lindex $order $index] getName] $patterns]} break
  }
  if {$index < 0 || $index == [llength $order] - 1} {
    return $order
  }
  concat [lreplace $order $index $index] [list [lindex $order $index]]
}

# Joins the flops in order from the source net to a scan output port, and returns
# the names of the nets that lost a scan input or the port.
proc connect_chain {source order scan_out} {
  set freed {}
  set previous $source
  foreach inst $order {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net ne $previous} {
      if {$net ne "NULL"} {
        $iterm disconnect
        lappend freed [$net getName]
      }
      $iterm connect $previous
    }
    set previous [output_net $inst QN]
  }
  set old [drive_output $scan_out $previous]
  if {$old ne "NULL" && $old ne $previous} {
    lappend freed [$old getName]
  }
  return $freed
}

# Buffers and inverters whose output drives nothing are removed, and then those
# before them.
proc remove_dangling_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}
