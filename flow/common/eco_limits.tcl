# Stops the run where an ECO round moved more of the base cells, or left more SLVT
# cells, than the revision allows. Shares and limits are in percent.
proc check_eco_limits {moved_share move_limit slvt_share slvt_limit} {
  set faults {}
  if {$moved_share > $move_limit} {
    lappend faults [format "%.2f%% of the base cells moved, over %s%%" $moved_share $move_limit]
  }
  if {$slvt_share > $slvt_limit} {
    lappend faults [format "SLVT is %.1f%% of the cells, over %s%%" $slvt_share $slvt_limit]
  }
  if {[llength $faults]} {
    error "ECO limits broken: [join $faults {, }]"
  }
  puts "eco: within the limits of moved cells and SLVT"
}
