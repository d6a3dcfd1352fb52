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

# SLVT cells as a share of the cells given by standard_cells, in percent.
proc slvt_percent {cells} {
  set slvt 0
  dict for {name entry} $cells {
    if {[string match *_ASAP7_75t_SL [lindex $entry 0]]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / max([dict size $cells], 1)}
}

# One line of timing figures under a label.
proc eco_timing {label} {
  format "%s setup_ss %.1f ps tns_ss %.1f ps hold_ss %.1f ps hold_ff %.1f ps" $label \
    [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
    [worst_slack -corner ss -min] [worst_slack -corner ff -min]
}

# Netlist for the equivalence check, which holds scan_en low and compares no scan
# outputs. Written after the database, because the scan output ports are taken off.
proc write_eco_netlists {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/eco.eq.v
}

# BEFORE
set base_cells [standard_cells]
set before [eco_timing before]
puts "eco: $before"
report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack -format end \
  > $::env(BUILD_DIR)/eco_before.rpt

# REPAIR
# Fill goes first, so that new and resized cells find room. Vt swaps are allowed
# here, which the base flow keeps off, and the SLVT share is checked after.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set_opt_config -keep_sizing_vt 0
repair_eco_setup $eco_setup_margin
repair_eco_hold $hold_margin

# INCREMENTAL PLACEMENT
# Cells that kept their master are locked, so that only new and resized cells are
# legalized. Each cell gets its own status back after.
set statuses {}
dict for {name entry} $base_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $entry 0]} continue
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
set changed_nets {}
dict for {name entry} $eco_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {![dict exists $base_cells $name]} {
    incr added
  } else {
    lassign [dict get $base_cells $name] master x y
    if {[lindex $entry 0] eq $master && [lrange $entry 1 2] eq [list $x $y]} continue
    if {[lindex $entry 0] ne $master} {
      incr resized
    }
    if {[lrange $entry 1 2] ne [list $x $y]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed [llength [lmap name [dict keys $base_cells] {
  if {[dict exists $eco_cells $name]} continue
  set name
}]]

# ROUTE
# The wires of every net on a new, resized or moved cell are taken out and routed
# again from the guides that the incremental global route leaves.
dict for {name net} $changed_nets {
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
  $slvt_share [slvt_percent $base_cells] [dict size $changed_nets]]
puts "eco: $after"
puts "eco: $changes"
set out [open $::env(BUILD_DIR)/eco.figures w]
puts $out $before
puts $out $after
puts $out $changes
close $out
report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack -format end \
  > $::env(BUILD_DIR)/eco_after.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack >> $::env(BUILD_DIR)/eco_after.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -sort_by_slack >> $::env(BUILD_DIR)/eco_after.rpt
