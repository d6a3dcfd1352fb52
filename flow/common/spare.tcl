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
  nand3_0   NAND3x1_ASAP7_75t_R  lo
  nor2_0    NOR2x1_ASAP7_75t_R   hi
  and2_0    AND2x2_ASAP7_75t_R   lo
  and2_1    AND2x2_ASAP7_75t_R   lo
  and3_0    AND3x1_ASAP7_75t_R   lo
  ao21_0    AO21x1_ASAP7_75t_R   hi
  ao21_1    AO21x1_ASAP7_75t_R   hi
  ao21_lvt  AO21x1_ASAP7_75t_L   hi
  oa21_0    OA21x2_ASAP7_75t_R   hi
  aoi22_0   AOI22x1_ASAP7_75t_R  hi
  xor2_0    XOR2x1_ASAP7_75t_R   lo
  flop      SDFHx1_ASAP7_75t_L   lo
  tielo     TIELOx1_ASAP7_75t_R  {}
  tiehi     TIEHIx1_ASAP7_75t_R  {}
}
set spare_reach 5.0
set spare_clock_buffer BUFx2_ASAP7_75t_SL

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc cell_area {names} {
  set area 0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Placed area of cells and macros over the core, taps counted, fill not.
proc utilization {} {
  set block [ord::get_db_block]
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core [expr {$core + double([$box dx]) * [$box dy]}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set core [expr {$core + double([[$inst getBBox] dx]) * [[$inst getBBox] dy]}]
    }
  }
  expr {100.0 * $used / $core}
}

proc timing_figures {label} {
  format "%s setup_ss %.1f ps hold_ss %.1f ps hold_ff %.1f ps" $label \
    [worst_slack -corner ss -max] [worst_slack -corner ss -min] [worst_slack -corner ff -min]
}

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
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach point $points {
  lassign $point grid_x grid_y region
  set group [format g%02d $index]
  set lo [odb::dbNet_create $block spare_${group}_lo]
  set hi [odb::dbNet_create $block spare_${group}_hi]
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

    switch -- $role {
      tielo { [$inst findITerm L] connect $lo }
      tiehi { [$inst findITerm H] connect $hi }
      default {
        set net [expr {$tie eq "lo" ? $lo : $hi}]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
          $iterm connect $net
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
set_dont_touch [get_cells spare_*]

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
# The tie nets are new; each leaf net with a spare flop is routed again.
foreach name $clock_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_eco_route $::env(BUILD_DIR)/route_drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

# RECORD
# Distance from the grid point to each cell's centre; a group is kept where its
# cells landed, and any cell beyond reach is named.
set out [open $::env(BUILD_DIR)/spares.json w]
puts $out "\{\"level\": \"[file tail $::env(BUILD_DIR)]\", \"units\": \"um\", \"groups\": \["
set first_group 1
set far {}
set worst 0.0
dict for {group entry} $groups {
  lassign $entry grid_x grid_y names region
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $spare_reach} {
      lappend far [format "%s %.2f um" $name $distance]
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend pins [format "\"%s\": \"%s\"" [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    lappend cells [format "    \{\"name\": \"%s\", \"master\": \"%s\", \"x\": %.3f, \"y\": %.3f, \"pins\": \{%s\}, \"output\": \"%s\"\}" \
      $name [[$inst getMaster] getName] $x $y [join $pins ", "] $output]
  }
  puts -nonewline $out [expr {$first_group ? "" : ",\n"}]
  set first_group 0
  puts $out [format "  \{\"group\": \"%s\", \"grid\": \[%.3f, %.3f\], \"region\": \"%s\", \"lo\": \"spare_%s_lo\", \"hi\": \"spare_%s_hi\", \"cells\": \[" \
    $group $grid_x $grid_y $region $group $group]
  puts $out [join $cells ",\n"]
  puts -nonewline $out "  \]\}"
}
puts $out "\n\]\}"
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

# FIGURES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/spare.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/spare.spef
}
set after [timing_figures after]
report_clock_skew -setup -corner ss > $::env(BUILD_DIR)/skew_after.rpt
report_clock_skew -hold -corner ff >> $::env(BUILD_DIR)/skew_after.rpt
set spare_names [lsearch -all -inline [dict keys $spare_cells] spare_*]
set changes [format "groups %d cells %d area %.2f um2 utilization %.2f%% (base %.2f%%) worst_distance %.2f um far %d" \
  [dict size $groups] [llength $spare_names] [cell_area $spare_names] [utilization] $base_utilization \
  $worst [llength $far]]
append changes [format " base_cells %d removed %d resized %d moved %d clock_nets %d" \
  [dict size $base_cells] $removed $resized $moved [llength $clock_nets]]
puts "spare: $after"
puts "spare: $changes"
foreach line $far {
  puts "spare: beyond reach $line"
}
set out [open $::env(BUILD_DIR)/spare.figures w]
puts $out $before
puts $out $after
puts $out $changes
foreach line $far {
  puts $out "beyond reach $line"
}
close $out
report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack -format end > $::env(BUILD_DIR)/spare_after.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -sort_by_slack -format end >> $::env(BUILD_DIR)/spare_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD_DIR)/spare_after.rpt

if {$moved || $resized || $removed} {
  error "spare: base cells changed (moved $moved resized $resized removed $removed)"
}
