# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.ss.spef
foreach corner {tt ff} {
  file copy -force $::env(BUILD_DIR)/final.ss.spef $::env(BUILD_DIR)/final.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.$corner.spef
}

# TIMING
set dir $::env(BUILD_DIR)
set out [open $dir/final.rpt w]
close $out
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack >> $dir/final.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack >> $dir/final.rpt
}
report_clock_skew >> $dir/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/final.rpt

set violations 0
if {[file exists $dir/route_drc.rpt]} {
  set report [open $dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set figures [format "setup_ss %.1f ps tns_ss %.1f ps hold_ss %.1f ps hold_ff %.1f ps drc %d" \
  [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
  [worst_slack -corner ss -min] [worst_slack -corner ff -min] $violations]
puts "final: $figures"
set out [open $dir/final.figures w]
puts $out $figures
close $out
