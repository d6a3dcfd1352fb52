source flow/common/spare_common.tcl
set block [ord::get_db_block]
set groups {}
source $::env(BUILD_DIR)/spare_groups.tcl
set_dont_touch [get_cells spare_*]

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

# FIGURES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/spare.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/spare.spef
}
set after [timing_figures after]
report_clock_skew -setup -corner ss > $::env(BUILD_DIR)/skew_after.rpt
report_clock_skew -hold -corner ff >> $::env(BUILD_DIR)/skew_after.rpt
set spare_names [lsearch -all -inline [dict keys [standard_cells]] spare_*]
lassign $cell_changes removed resized moved
set changes [format "groups %d cells %d area %.2f um2 utilization %.2f%% (base %.2f%%) worst_distance %.2f um far %d" \
  [dict size $groups] [llength $spare_names] [cell_area $spare_names] [utilization] $base_utilization \
  $worst [llength $far]]
append changes [format " base_cells %d removed %d resized %d moved %d clock_nets %d" \
  $base_cell_count $removed $resized $moved [llength $clock_nets]]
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
