source flow/common/physical.tcl

set dir $::env(BUILD_DIR)
set step $::env(METAL_STEP)
if {$step ni {pins route check}} {
  error "metal route: METAL_STEP must be pins, route or check, not $step"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {layer box} {
  format {[%s, %d, %d, %d, %d]} [json_string $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# PIN AND VIA SHAPES
# The base layout's pin shapes, in layout coordinates, and every via definition,
# for the pruning and connection checks of the patch.
if {$step eq "pins"} {
  read_def $::env(METAL_BASE_DEF)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set out [open $dir/pins.json w]
  puts $out "\{\"dbu\": [$tech getDbUnitsPerMicron],"

  set entries {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend entries [format {[%s, %s, %d]} [json_string [$layer getName]] \
      [json_string [$layer getType]] [$layer getWidth]]
  }
  puts $out "\"layers\": \[[join $entries ",\n"]\],"

  set entries {}
  foreach via [concat [$tech getVias] [$block getVias]] {
    set boxes [lmap box [$via getBoxes] { json_box [[$box getTechLayer] getName] $box }]
    lappend entries "[json_string [$via getName]]: \[[join $boxes ", "]\]"
  }
  puts $out "\"vias\": \{[join $entries ",\n"]\},"

  set entries {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set boxes [lmap geometry [$iterm getGeometries] {
        lassign $geometry layer box
        json_box [$layer getName] $box
      }]
      lappend entries [format {%s: {"direction": %s, "shapes": [%s]}} \
        [json_string "[$inst getName] [$mterm getName]"] [json_string [$mterm getIoType]] [join $boxes ", "]]
    }
  }
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [json_box [[$box getTechLayer] getName] $box]
      }
    }
    # Ports take the opposite direction of a cell pin: an input port drives its net.
    set direction [string map {INPUT OUTPUT OUTPUT INPUT} [$bterm getIoType]]
    lappend entries [format {%s: {"direction": %s, "shapes": [%s]}} \
      [json_string "PIN [$bterm getName]"] [json_string $direction] [join $boxes ", "]]
  }
  puts $out "\"pins\": \{[join $entries ",\n"]\}\}"
  close $out
}

# HELD NETS
# Every net that is not routed here becomes special, with each shape of its wire
# copied as a special box, because the router moves regular wires of other nets
# to make way, even FIXED or dont_touch ones. A net that gains pins keeps its old
# wire as special boxes of its own and stays regular, with only its new pins
# connected, so that the router draws the branch alone.
if {$step eq "route"} {
  read_def $dir/patched.def
  source $dir/route_nets.tcl
  set block [ord::get_db_block]

  # A held shape that would touch a pin left open in this session is left out,
  # because the router reads that as a short that it cannot mend and routes worse
  # around it. The cut of such a via is held as an obstruction, so that new cuts
  # keep their distance without an enclosure marker.
  proc touches {layer x1 y1 x2 y2 boxes} {
    foreach box $boxes {
      lassign $box other_layer other_x1 other_y1 other_x2 other_y2
      if {$layer eq $other_layer && $x1 <= $other_x2 && $other_x1 <= $x2 &&
          $y1 <= $other_y2 && $other_y1 <= $y2} {
        return 1
      }
    }
    return 0
  }

  proc hold_wire {net {open_boxes {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$open_boxes eq {}} {
          set box [odb::dbSBox_create $swire $via $x $y NONE]
          if {$box eq "NULL"} {
            error "metal route: a via of [$net getName] could not be held"
          }
          incr count
          continue
        }
        foreach via_box [$via getBoxes] {
          lappend boxes [list [$via_box getTechLayer] [expr {[$via_box xMin] + $x}] \
            [expr {[$via_box yMin] + $y}] [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set open 0
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {[touches [$layer getName] $x1 $y1 $x2 $y2 $open_boxes]} {
          set open 1
        }
      }
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {[touches [$layer getName] $x1 $y1 $x2 $y2 $open_boxes]} continue
        if {$open && [$layer getType] eq "CUT"} {
          odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
          continue
        }
        if {[odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE] eq "NULL"} {
          error "metal route: a shape of [$net getName] could not be held"
        }
        incr count
      }
    }
    odb::dbWire_destroy $wire
    return $count
  }

  set held_nets 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $route_nets $name]} {
      incr held_shapes [hold_wire $net]
      $net setSpecial
      incr held_nets
      continue
    }
    set attached [dict get $route_nets $name pins]
    set attach [dict get $route_nets $name attach]
    set open_boxes {}
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName] [[$iterm getMTerm] getName]" in $attached} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        lappend open_boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      $iterm disconnect
    }
    foreach bterm [$net getBTerms] {
      if {"PIN [$bterm getName]" in $attached} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend open_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      $bterm disconnect
    }
    incr held_shapes [hold_wire $net $open_boxes]
    if {$attach eq {}} continue

    # The branch is routed to a pin drawn on pieces of the net's own old wire that
    # lie nearest to the new pins, so that it joins the wire and not a cell pin.
    set bterm [odb::dbBTerm_create $net metal_attach_$name]
    set bpin [odb::dbBPin_create $bterm]
    foreach box $attach {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus PLACED
  }
  puts "metal route: $held_nets nets held with $held_shapes shapes, [dict size $route_nets] nets to route"

  # ROUTE
  set layers $::env(METAL_LAYERS)
  set bottom_layer [lindex $layers 0]
  set top_layer [lindex $layers end]
  set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
  global_route -congestion_report_file $dir/congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/route_drc.rpt
  write_def $dir/routed.def
}

# CHECK
# The spliced layout is read fresh and checked against the design rules as a whole.
if {$step eq "check"} {
  read_def $dir/final.def
  set block [ord::get_db_block]
  drt::check_drc -output_file $dir/check_drc.rpt
  set markers [$block findMarkerCategory DRC]
  if {$markers eq "NULL"} {
    error "metal route: the DRC check left no markers category"
  }
  set out [open $dir/check.figures w]
  puts $out "drc [$markers getMarkerCount]"
  close $out
}
