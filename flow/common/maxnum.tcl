# Standard cells of the block as {name {master x y}}, taps, fill and macros left out.
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc slvt_percent {cells} {
  set slvt 0
  dict for {name entry} $cells {
    if {[string match *_ASAP7_75t_SL [lindex $entry 0]]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / max([dict size $cells], 1)}
}

proc eco_timing {label} {
  format "%s setup_ss %.1f ps tns_ss %.1f ps hold_ss %.1f ps hold_ff %.1f ps" $label \
    [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
    [worst_slack -corner ss -min] [worst_slack -corner ff -min]
}

# The worst setup path at SS and hold path at FF through each net given.
proc report_changed_paths {nets report} {
  set out [open $report w]
  close $out
  foreach net $nets {
    foreach {corner delay} {ss max ff min} {
      report_checks -through [get_nets $net] -corner $corner -path_delay $delay -format full_clock_expanded \
        -fields {fanout cap slew} >> $report
    }
  }
}

# PATCH
# Each new gate is placed on the cell that drives the net it replaces, and is
# legalized into free sites below. Only the pins that the plan names move.
set new_cells {}
set patch_nets {}
proc maxnum_cell {name master inputs output near} {
  global new_cells patch_nets
  set block [ord::get_db_block]
  set library_cell [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $library_cell $name]
  set net [odb::dbNet_create $block $output]
  [$inst findITerm Y] connect $net
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect [$block findNet $input]
    lappend patch_nets $input
  }
  lassign [[$block findInst $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $name
  lappend patch_nets $output
}

set old_roots {}
proc maxnum_rewire {instance pin old new} {
  global old_roots
  set block [ord::get_db_block]
  set iterm [[$block findInst $instance] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "$instance/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new]
  lappend old_roots $old
}

# BEFORE
set base_cells [standard_cells]
set before [eco_timing before]
set base_setup [worst_slack -corner ss -max]
puts "maxnum: $before"
set plan [open $::env(MAXNUM_PLAN)]
set plan_text [read $plan]
close $plan
set roots [lsort -unique [regexp -all -inline {_[0-9]+_|remap[0-9]+|net[0-9]+|rebuffer[0-9]+} \
  [join [lmap line [split $plan_text \n] {
    if {![string match maxnum_rewire* $line]} continue
    lindex $line 3
  }]]]]
report_changed_paths $roots $::env(BUILD_DIR)/changed_before.rpt

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
source $::env(MAXNUM_PLAN)
global_connect

# SETUP OF THE CHANGED PATHS
# Only the new gates and the cells that feed the changed registers alone may be
# sized, so that the compare, alignment and sum paths keep every cell and net. The
# changed paths are brought up to the base's worst slack, so that the level keeps
# its revision's margin.
set_opt_config -keep_sizing_vt 0
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [concat $new_cells $maxnum_sizable]]
repair_eco_sizes [expr {max($maxnum_setup_margin, $base_setup + $maxnum_route_allowance)}]
unset_dont_touch [get_cells *]

# INCREMENTAL PLACEMENT
# Every base cell is locked, so that only the new gates are legalized.
set statuses {}
dict for {name entry} $base_cells {
  set inst [[ord::get_db_block] findInst $name]
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [[ord::get_db_block] findInst $name] setPlacementStatus $status
}

# CHANGES
set eco_cells [standard_cells]
set added 0
set resized 0
set moved 0
dict for {name entry} $eco_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master x y
  if {[lindex $entry 0] ne $master} {
    incr resized
  }
  if {[lrange $entry 1 2] ne [list $x $y]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $base_cells] {
  if {[dict exists $eco_cells $name]} continue
  set name
}]]

# ROUTE
# The wires of every net on a new gate, and of each replaced net, are taken out and
# routed again from the incremental global route's guides.
set changed_nets [lsort -unique [concat $patch_nets $old_roots]]
foreach name $changed_nets {
  set net [[ord::get_db_block] findNet $name]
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

# CHECKS
check_placement
check_macros
check_supplies

# FIGURES
set cells [dict size $eco_cells]
set slvt_share [slvt_percent $eco_cells]
set moved_share [expr {100.0 * $moved / [dict size $base_cells]}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
}
set after [eco_timing after]
set changes [format "cells %d (base %d) added %d removed %d resized %d moved %d (%.2f%%)" \
  $cells [dict size $base_cells] $added $removed $resized $moved $moved_share]
append changes [format " slvt %.1f%% (base %.1f%%) nets_rerouted %d" \
  $slvt_share [slvt_percent $base_cells] [llength $changed_nets]]
puts "maxnum: $after"
puts "maxnum: $changes"
set out [open $::env(BUILD_DIR)/eco.figures w]
puts $out $before
puts $out $after
puts $out $changes
close $out
report_changed_paths [concat $roots [lmap name $new_cells { set _ ${name}_y }]] \
  $::env(BUILD_DIR)/changed_after.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack -format end \
  > $::env(BUILD_DIR)/eco_after.rpt
