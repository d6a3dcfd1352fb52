# Stops the run where a macro is unplaced, outside the core, off the manufacturing
# grid or on top of another macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed and legal"
}

# Stops the run where a supply pin of any instance is left open, or where the grid
# of a supply net falls apart.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# Stops the run where an endpoint has no timing constraint.
proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  if {[regexp {unconstrained endpoint|missing set_(input|output)_delay} $text]} {
    error "unconstrained endpoints:\n$text"
  }
  puts "constraints: every endpoint constrained"
}

# Reads the constraints and stops the run where a name in them matches nothing or
# an exception is left with an empty list.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
  if {[llength $unmatched]} {
    error "constraints in $file match nothing:\n[join $unmatched \n]"
  }
}
