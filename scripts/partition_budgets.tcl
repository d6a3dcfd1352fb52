# Reads the routed top at SS and gives, for each pin group of the partition, the
# longest path between a hub register and the partition pins, and the input and
# output delays that this takes, counted from the mean clock arrival at the
# partition's registers as its SDC counts them.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design saimaa_ncc
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The top's SDC leaves its core_clk setup uncertainty in core_setup_uncertainty.
set period [get_property [get_clocks core_clk] period]
set uncertainty $::core_setup_uncertainty
set inside_mean $::env(PARTITION_MEAN)
set instances {u_lane0 u_lane1 u_lane2 u_lane3}
report_worst_slack -max

# The mean of early and late clock arrival at a pin, in ps.
proc clock_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  set times [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]]
  expr {[lindex $times 0] * 1e12}
}

# The clock arrival at the register that a path starts from; 0 for a port.
proc launch_arrival {start} {
  set cells [get_cells -quiet -of_objects $start]
  if {![llength $cells]} {
    return 0.0
  }
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin is_clock]} {
      return [clock_arrival $pin]
    }
  }
  return 0.0
}

proc pin_group {name} {
  regsub {\[.*$} $name {} base
  if {[string match stage_* $base] || [string match issue_* $base]} {
    return [lindex [split $base _] 0]
  }
  return $base
}

# WORST PATH THROUGH EACH PIN
set worst {}
foreach instance $instances {
  set partition_clock [expr {[clock_arrival [get_pins $instance/core_clk]] + $inside_mean}]
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "core_clk"} continue
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set points [get_property $end points]
    set at_pin ""
    foreach point $points {
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
        set at_pin [get_property $point arrival]
      }
    }
    if {$at_pin eq ""} continue
    set slack [get_property $end slack]
    if {[get_property $pin direction] eq "input"} {
      set wire [expr {$at_pin - [launch_arrival [get_property $end startpoint]]}]
      set budget [expr {$at_pin - $partition_clock}]
      set kind input
    } else {
      set at_end [get_property [lindex $points end] arrival]
      set wire [expr {$at_end - $at_pin}]
      set budget [expr {$period + $partition_clock - $uncertainty - ($at_pin + $slack)}]
      set kind output
    }
    set key [list $kind [pin_group $name]]
    if {![dict exists $worst $key] || $budget > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $budget $wire [get_full_name $pin] $slack]
    }
  }
}

# TABLE
# The proposal is the longest functional path of each direction with 15 ps to
# spare, rounded up to 5 ps. The scan pins are left out, because the functional
# sign-off mode holds scan_en and test_mode at 0 and they carry no data there.
puts [format "BUDGETS period %.1f uncertainty %.1f partition_mean %.1f" $period $uncertainty $inside_mean]
set longest {input 0 output 0}
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] budget wire pin slack
  puts [format "BUDGET %-6s %-16s outside %6.1f ps  hub wire %6.1f ps  top slack %6.1f ps  %s" \
    {*}$key $budget $wire $slack $pin]
  lassign $key kind group
  if {![string match scan_* $group]} {
    dict set longest $kind [expr {max([dict get $longest $kind], $budget)}]
  }
}
dict for {kind budget} $longest {
  set proposed [expr {int(ceil(($budget + 15) / 5.0)) * 5}]
  puts [format "BUDGET proposed %s %d ps, %.1f%% of the period, %.1f ps inside" $kind $proposed \
    [expr {100.0 * $proposed / $period}] [expr {$period - $proposed - $uncertainty}]]
}
puts "BUDGETS END"
