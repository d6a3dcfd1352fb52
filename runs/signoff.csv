name,figure,value
ncc_lane,bench_fp_cycles_per_line,2
ncc_lane,bench_fp_lines_per_kcycle,500
ncc_lane,bench_int_lines_per_kcycle,1000
ncc_lane,cell_area_um2,3986.51
ncc_lane,core_area_um2,9939.13
ncc_lane,die_area_um2,10389.6
ncc_lane,excepted_endpoints,0
ncc_lane,exceptions,2
ncc_lane,hold_slack_ns,0.00657
ncc_lane,period_ns,0.925
ncc_lane,power_mw,42.443
ncc_lane,setup_slack_ns,0.05177
ncc_lane,synth_cells,23781
ncc_lane,timed_endpoints,19340
ncc_lane,wire_length_um,166083
saimaa_ncc,bench_fp_cycles_per_line,2
saimaa_ncc,bench_fp_lines_per_kcycle,500
saimaa_ncc,bench_int_lines_per_kcycle,1000
saimaa_ncc,cell_area_um2,7450.69
saimaa_ncc,core_area_um2,72570.1
saimaa_ncc,die_area_um2,98280
saimaa_ncc,excepted_endpoints,656
saimaa_ncc,exceptions,16
saimaa_ncc,fp_line_rate_per_kcycle,1000
saimaa_ncc,hold_slack_ns,0.008538
saimaa_ncc,max_delays_ns,5.925
saimaa_ncc,period_ns,0.925
saimaa_ncc,power_mw,210.499
saimaa_ncc,setup_slack_ns,0.032816
saimaa_ncc,synth_cells,27071
saimaa_ncc,timed_endpoints,38866
saimaa_ncc,wire_length_um,472641
