# Writes the figures of a stage to STAGE.rpt and one line of them to STAGE.figures.
proc report_stage {stage} {
  set dir $::env(BUILD_DIR)
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / pow([$block getDbUnitsPerMicron], 2)}]
  }
  set cell_area 0.0
  set cells 0
  set hold_cells 0
  set flavours {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set utilization [expr {100.0 * $cell_area / $row_area}]
  set slvt [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]

  set figures [format "cells %d rows_filled %.1f%% cell_area %.0f um2 slvt %.1f%% worst_slack %.1f ps tns %.1f ps" \
    $cells $utilization $cell_area $slvt $wns $tns]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    append figures [format " hold_slack %.1f ps hold_tns %.1f ps hold_cells %d" [worst_slack -min] [total_negative_slack -min] $hold_cells]
  }
  puts "$stage: $figures"
  set out [open $dir/$stage.figures w]
  puts $out $figures
  close $out

  set out [open $dir/$stage.rpt w]
  puts $out "$stage: $figures"
  puts $out "flavours: $flavours"
  close $out
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end >> $dir/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $dir/$stage.rpt
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $dir/$stage.rpt
    report_clock_skew >> $dir/$stage.rpt
    report_clock_latency >> $dir/$stage.rpt
  }
}
