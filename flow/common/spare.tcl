source flow/common/clocks.tcl

# SPARE GROUP
# Each entry: name in the group, cell, and the tie net that holds its inputs. Gates
# whose output rests at one value with low inputs go on TIELO; the OR-type gates go
# on TIEHI, so that an AO21 can serve as an OR2 with A2 left where it is.
set spare_mix {
  inv_0     INVx2_ASAP7_75t_R    lo
  inv_1     INVx2_ASAP7_75t_R    lo
  buf_0     BUFx2_ASAP7_75t_R    lo
  nand2_0   NAND2x1_ASAP7_75t_R  lo
  nand2_lvt NAND2x1_ASAP7_75t_L  lo
  nand3_0   NAND3x1_ASAP7_75t_L  lo
  nor2_0    NOR2x1_ASAP7_75t_R   hi
  and2_0    AND2x2_ASAP7_75t_R   lo
  and2_lvt  AND2x2_ASAP7_75t_L   lo
  and3_lvt  AND3x1_ASAP7_75t_L   lo
  ao21_0    AO21x1_ASAP7_75t_R   hi
  ao21_lvt0 AO21x2_ASAP7_75t_L   hi
  ao21_lvt1 AO21x2_ASAP7_75t_L   hi
  oa21_lvt  OA21x2_ASAP7_75t_L   hi
  aoi22_0   AOI22x1_ASAP7_75t_R  hi
  xor2_0    XOR2x1_ASAP7_75t_R   lo
  flop      SDFHx1_ASAP7_75t_L   lo
  tielo     TIELOx1_ASAP7_75t_R  {}
  tiehi     TIEHIx1_ASAP7_75t_R  {}
}
set spare_clock_buffer BUFx2_ASAP7_75t_SL

source flow/common/spare_common.tcl

# Each region's box gets a uniform grid near the pitch. A point takes a group if it
# lies on a row and clear of every macro and partition by the halo.
proc grid_points {regions pitch halo} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set points {}
  foreach {region x0 y0 x1 y1} $regions {
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $lines}]
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + ($i + 0.5) * $step_x}]
        set y [expr {$y0 + ($j + 0.5) * $step_y}]
        set on_row 0
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
            set on_row 1
            break
          }
        }
        if {!$on_row} continue
        set clear 1
        foreach box $macros {
          if {[dbu $x] > [$box xMin] - [dbu $halo] && [dbu $x] < [$box xMax] + [dbu $halo] &&
              [dbu $y] > [$box yMin] - [dbu $halo] && [dbu $y] < [$box yMax] + [dbu $halo]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend points [list $x $y $region]
        }
      }
    }
    puts [format "spare: region %s %.2f x %.2f um, grid %d x %d at %.2f x %.2f um" $region \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] $columns $lines $step_x $step_y]
  }
  return $points
}

# BEFORE
set block [ord::get_db_block]
set db [ord::get_db]
set base_cells [standard_cells]
set before [timing_figures before]
set base_utilization [utilization]
puts "spare: $before"
report_clock_skew -setup -corner ss > $::env(BUILD_DIR)/skew_before.rpt
report_clock_skew -hold -corner ff >> $::env(BUILD_DIR)/skew_before.rpt

# Ungated leaf nets of core_clk, before any flop joins them.
set clock_root [[$block findBTerm core_clk] getNet]
set leaves {}
set leaf_sinks {}
foreach net [buffered_leaf_nets $clock_root] {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lappend leaves [list $net [$driver getInst] [llength [$net getITerms]]]
  dict set leaf_sinks [$net getName] [expr {[llength [$net getITerms]] - 1}]
}
puts "spare: [llength $leaves] ungated core_clk leaf nets"

# GROUPS
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set points [grid_points $spare_regions $spare_pitch $macro_halo]
puts "spare: [llength $points] grid points"
set groups {}
set index 0
set tie_pins {}
set cleared {}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach point $points {
  lassign $point grid_x grid_y region
  set group [format g%02d $index]
  set lo spare_${group}_lo
  set hi spare_${group}_hi
  set names {}

  # Six short rows centred on the point, which the legalizer then spreads into free sites.
  set slot 0
  set offsets {0 0 0 0 0 0}
  foreach {role master_name tie} $spare_mix {
    set name spare_${group}_$role
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set line [expr {$slot % 6}]
    set x [expr {$grid_x - 1.2 + [lindex $offsets $line]}]
    set y [expr {$grid_y + ($line - 3) * $row_height}]
    lset offsets $line [expr {[lindex $offsets $line] + [microns [$master getWidth]]}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr slot
    lappend names $name
    lappend cleared $inst

    switch -- $role {
      tielo { lappend tie_pins [$inst findITerm L] $lo }
      tiehi { lappend tie_pins [$inst findITerm H] $hi }
      default {
        set net [expr {$tie eq "lo" ? $lo : $hi}]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
          lappend tie_pins $iterm $net
        }
      }
    }
  }
  dict set groups $group [list $grid_x $grid_y $names $region]
  incr index
}
global_connect

# SPARE FLOP CLOCKS
# Each spare flop takes its clock from the nearest ungated core_clk leaf, measured to
# the leaf's nearest clock pin, so that no register clock pin is left unclocked. The
# flop hangs on a small buffer of its own beside that pin: wired straight to the leaf,
# up to 60 um away, the spare flops cost the level 3.8 ps of hold. A leaf that already
# carries spare flops counts as farther by the penalty for each.
set leaf_penalty [dbu 40.0]
set leaf_pins {}
foreach leaf $leaves {
  lassign $leaf net buffer sinks
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [pin_location $iterm]
  }
  dict set leaf_pins [$net getName] $pins
}
# A leaf whose flops launch near-critical setup paths is kept free, since a spare flop
# delays its clock by a few ps. Hold is read after: a later leaf clock delays launch
# and capture alike on the chains, which are stitched leaf by leaf.
set leaf_margin 12.0
set setup_floor [expr {[worst_slack -corner ss -max] + $leaf_margin}]
set leaf_critical {}
foreach leaf $leaves {
  lassign $leaf net buffer sinks
  set launch 1e30
  set capture 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      set name [$inst getName]/[[$pin getMTerm] getName]
      if {[$pin isOutputSignal]} {
        set launch [expr {min($launch, [get_property [get_pins $name] slack_max])}]
      } elseif {[[$pin getMTerm] getName] in {D SI SE}} {
        set capture [expr {min($capture, [get_property [get_pins $name] slack_min])}]
      }
    }
  }
  dict set leaf_critical [$net getName] [expr {$launch < $setup_floor}]
  puts [format "spare: leaf %s launch %.1f ps capture %.1f ps%s" [$net getName] $launch $capture \
    [expr {[dict get $leaf_critical [$net getName]] ? " kept free" : ""}]]
}
set leaf_spares {}
set clock_nets {}
set leaf_record {}
dict for {group entry} $groups {
  set flop [$block findInst spare_${group}_flop]
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  set best_cost 1e30
  foreach leaf $leaves {
    lassign $leaf net buffer sinks
    set distance 1e30
    foreach pin [dict get $leaf_pins [$net getName]] {
      lassign $pin x y
      set distance [expr {min($distance, abs($x - $flop_x) + abs($y - $flop_y))}]
    }
    set used [expr {[dict exists $leaf_spares [$net getName]] ? [dict get $leaf_spares [$net getName]] : 0}]
    set cost [expr {$distance + $used * $leaf_penalty + [dict get $leaf_critical [$net getName]] * 1e9}]
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
      set best_distance $distance
    }
  }
  lassign $best net buffer sinks
  set tap_x 0
  set tap_y 0
  set tap_distance 1e30
  foreach pin [dict get $leaf_pins [$net getName]] {
    lassign $pin x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $tap_distance} {
      lassign $pin tap_x tap_y
      set tap_distance $distance
    }
  }
  set tap [odb::dbInst_create $block [$db findMaster $spare_clock_buffer] spare_${group}_clktap]
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block spare_${group}_clk]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  [$flop findITerm CLK] connect $tap_net
  dict incr leaf_spares [$net getName]
  lappend clock_nets [$net getName]
  lappend leaf_record [list $group [$buffer getName] [$net getName] [microns $best_distance]]
}
# PLACEMENT
# Every cell of the level is locked, so only the spares and their clock buffers are
# legalized.
set statuses {}
dict for {name entry} $base_cells {
  set inst [$block findInst $name]
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

set clock_nets [lsort -unique $clock_nets]

# CHANGES
set spare_cells [standard_cells]
set moved 0
set resized 0
set removed 0
dict for {name entry} $base_cells {
  if {![dict exists $spare_cells $name]} {
    incr removed
    continue
  }
  lassign [dict get $spare_cells $name] master x y
  if {$master ne [lindex $entry 0]} {
    incr resized
  }
  if {[list $x $y] ne [lrange $entry 1 2]} {
    incr moved
  }
}

# ROUTE
# A first route keeps M2 clear over the logic spares, so that a later change can reach
# their pins there: every M2 track over the spares in the FP unit was taken when the
# level was routed in one pass, and seven pins of the metal-only trial had no access.
# A second pass mends what the blockages left. Each leaf net with a spare flop's clock
# buffer is routed again.
foreach name $clock_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Every cell of a group gets a blockage, the tie cells too, whose outputs were found
# sealed as well. The blockages stop short of the M2 rails, and every net with M2 over
# them is routed again.
set clearance_layer [[ord::get_db_tech] findLayer M2]
set rail_margin 27
set clearances {}
set boxes {}
foreach inst $cleared {
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] + $rail_margin}]
  set y2 [expr {[$box yMax] - $rail_margin}]
  lappend clearances [odb::dbObstruction_create $block $clearance_layer [$box xMin] $y1 [$box xMax] $y2]
  lappend boxes [list [$box xMin] $y1 [$box xMax] $y2]
}
set area [odb::Rect]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  if {[$area xMin] == [$area xMax]} {
    set area [odb::Rect $x1 $y1 $x2 $y2]
  } else {
    set area [odb::Rect [expr {min([$area xMin], $x1)}] [expr {min([$area yMin], $y1)}] \
      [expr {max([$area xMax], $x2)}] [expr {max([$area yMax], $y2)}]]
  }
}
set crossing {}
set kept 0
set setup_keep [expr {[worst_slack -corner ss -max] + 10.0}]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set hit 0
  while {!$hit && [$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set rects {}
      foreach via_box [$via getBoxes] {
        if {[[$via_box getTechLayer] getName] ne "M2"} continue
        lappend rects [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
          [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
      }
    } elseif {[[$shape getTechLayer] getName] eq "M2"} {
      set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    } else {
      continue
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
  }
  if {!$hit} continue

  # Clock nets, and nets within 10 ps of the level's worst setup slack, keep their
  # wires: a new route of such nets cost 1.5 ps of setup.
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_nets [$net getName]] < 0} {
    incr kept
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $pin slack_max] < $setup_keep} {
      incr kept
      continue
    }
  }
  lappend crossing $net
}
puts "spare: [llength $crossing] nets with M2 over the spares routed again, $kept near-critical ones kept"
foreach net $crossing {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_eco_route $::env(BUILD_DIR)/route_drc.rpt

# TIE NETS
# The tie nets are routed on M2 and M3 alone by the held-net route, with every other
# wire held, so that a later change can cut a spare off its tie without touching M4.
# In one route with the rest, 25 of 70 tie nets climbed to M4.
set out [open $::env(BUILD_DIR)/ties.json w]
puts $out "\{\"new_nets\": \[[join [lmap group [dict keys $groups] { format {"spare_%s_lo", "spare_%s_hi"} $group $group }] {, }]\],"
puts $out " \"connections\": \["
set lines {}
foreach {iterm net} $tie_pins {
  lappend lines [format {  {"inst": "%s", "pin": "%s", "from": "", "to": "%s"}} \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net]
}
puts $out [join $lines ",\n"]
puts $out " \]\}"
close $out

set out [open $::env(BUILD_DIR)/spare_groups.tcl w]
puts $out "# Written by the spare stage: each group's grid point, cells and region"
dict for {group entry} $groups {
  puts $out [list dict set groups $group $entry]
}
puts $out [list set before $before]
puts $out [list set base_utilization $base_utilization]
puts $out [list set base_cell_count [dict size $base_cells]]
puts $out [list set cell_changes [list $removed $resized $moved]]
puts $out [list set clock_nets $clock_nets]
close $out

set out [open $::env(BUILD_DIR)/spare_clocks.txt w]
puts $out "# group leaf_buffer leaf_net distance_to_nearest_clock_pin_um sinks_before sinks_after"
foreach entry $leaf_record {
  lassign $entry group buffer net distance
  set sinks_before [dict get $leaf_sinks $net]
  puts $out [format "%s %s %s %.2f %d %d" $group $buffer $net $distance $sinks_before \
    [expr {[llength [[$block findNet $net] getITerms]] - 1}]]
}
close $out

if {$moved || $resized || $removed} {
  error "spare: base cells changed (moved $moved resized $resized removed $removed)"
}
write_def $::env(BUILD_DIR)/spare_placed.def

