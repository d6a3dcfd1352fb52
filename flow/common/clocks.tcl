# Takes the clock pins of the given macros off their nets and returns
# {instance pin net} for each, so that the tree builder leaves them out.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock pins of [llength $detached] macro pins taken off the tree"
  return $detached
}

# Gives each detached macro a clock buffer of its own beside its clock pins. The
# buffer stands in for a leaf buffer: it hangs on the net that feeds the nearest
# leaf buffer below the same clock net, so that the macro is clocked with the flops
# around it. Each macro clock pin loads 25 fF, so a macro hung on a leaf net
# itself left that leaf's flops with 190 ps slews.
proc attach_macro_clocks {detached master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.6]
  set groups {}
  foreach entry $detached {
    lassign $entry inst pin net_name
    dict lappend groups [list $inst $net_name] $pin
  }
  set index 0
  dict for {key pins} $groups {
    lassign $key inst net_name
    set iterm [$inst findITerm [lindex $pins 0]]
    lassign [pin_location $iterm] pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $halo}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }

    set best [$block findNet $net_name]
    set best_distance 1e30
    foreach net [buffered_leaf_nets [$block findNet $net_name]] {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set leaf [$driver getInst]
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
      set parent [[$leaf findITerm A] getNet]
      if {$distance < $best_distance && $parent ne "NULL"} {
        set best $parent
        set best_distance $distance
      }
    }

    set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_macro_$index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block clknet_macro_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $out
    foreach pin $pins {
      [$inst findITerm $pin] connect $out
    }
    puts [format "%s %s on clkbuf_macro_%d from %s, %.1f um away" [$inst getName] $pins $index \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
  }
  global_connect
  set_dont_touch [get_cells clkbuf_macro_*]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getBBox] ne "NULL"} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets below a clock net through buffers alone that drive a register clock pin.
proc buffered_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        set next [$out getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Gives every clock gate of the synthesized size the given cell, which has the same
# pins and function.
proc resize_clock_gates {from to} {
  set master [[ord::get_db] findMaster $to]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock gates: $count of $from made $to"
}
