set spare_reach 5.0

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
