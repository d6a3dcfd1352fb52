name,figure,value
ncc_lane,bench_da_rsp_ready_low_cycles,1
ncc_lane,bench_fp_cycles_per_line,2
ncc_lane,bench_fp_lines_per_kcycle,500
ncc_lane,bench_int_lines_per_kcycle,1000
ncc_lane,bench_read_beat_held_cycles,1
ncc_lane,bench_reduce_response_core_cycles,28.1
ncc_lane,cell_area_um2,3736.12
ncc_lane,core_area_um2,9179.89
ncc_lane,die_area_um2,9617.4
ncc_lane,excepted_endpoints,0
ncc_lane,exceptions,2
ncc_lane,hold_slack_ns,0.009741
ncc_lane,period_ns,0.925
ncc_lane,power_mw,42.0879
ncc_lane,setup_slack_ns,0.053061
ncc_lane,synth_cells,23781
ncc_lane,timed_endpoints,19340
ncc_lane,wire_length_um,164798
ncc_lane_eco,bench_da_rsp_ready_low_cycles,1
ncc_lane_eco,bench_fp_cycles_per_line,2
ncc_lane_eco,bench_fp_lines_per_kcycle,500
ncc_lane_eco,bench_int_lines_per_kcycle,1000
ncc_lane_eco,bench_read_beat_held_cycles,1
ncc_lane_eco,bench_reduce_response_core_cycles,28.3
ncc_lane_eco,cell_area_um2,3745.02
ncc_lane_eco,core_area_um2,9179.89
ncc_lane_eco,die_area_um2,9617.4
ncc_lane_eco,excepted_endpoints,0
ncc_lane_eco,exceptions,2
ncc_lane_eco,hold_slack_ns,0.01365
ncc_lane_eco,period_ns,0.888
ncc_lane_eco,power_mw,43.3268
ncc_lane_eco,setup_slack_ns,0.022149
ncc_lane_eco,synth_cells,23781
ncc_lane_eco,timed_endpoints,19340
ncc_lane_eco,wire_length_um,164883
ncc_lane_eco_maxnum,bench_da_rsp_ready_low_cycles,1
ncc_lane_eco_maxnum,bench_fp_cycles_per_line,2
ncc_lane_eco_maxnum,bench_fp_lines_per_kcycle,500
ncc_lane_eco_maxnum,bench_int_lines_per_kcycle,1000
ncc_lane_eco_maxnum,bench_read_beat_held_cycles,1
ncc_lane_eco_maxnum,bench_reduce_response_core_cycles,28.3
ncc_lane_eco_maxnum,cell_area_um2,3749.93
ncc_lane_eco_maxnum,core_area_um2,9179.89
ncc_lane_eco_maxnum,die_area_um2,9617.4
ncc_lane_eco_maxnum,excepted_endpoints,0
ncc_lane_eco_maxnum,exceptions,2
ncc_lane_eco_maxnum,hold_slack_ns,0.01365
ncc_lane_eco_maxnum,period_ns,0.888
ncc_lane_eco_maxnum,power_mw,43.3339
ncc_lane_eco_maxnum,setup_slack_ns,0.022149
ncc_lane_eco_maxnum,synth_cells,24036
ncc_lane_eco_maxnum,timed_endpoints,19340
ncc_lane_eco_maxnum,wire_length_um,165067
ncc_lane_eco_spare,bench_da_rsp_ready_low_cycles,1
ncc_lane_eco_spare,bench_fp_cycles_per_line,2
ncc_lane_eco_spare,bench_fp_lines_per_kcycle,500
ncc_lane_eco_spare,bench_int_lines_per_kcycle,1000
ncc_lane_eco_spare,bench_read_beat_held_cycles,1
ncc_lane_eco_spare,bench_reduce_response_core_cycles,28.3
ncc_lane_eco_spare,cell_area_um2,3819.01
ncc_lane_eco_spare,core_area_um2,9179.89
ncc_lane_eco_spare,die_area_um2,9617.4
ncc_lane_eco_spare,excepted_endpoints,0
ncc_lane_eco_spare,exceptions,2
ncc_lane_eco_spare,hold_slack_ns,0.013663
ncc_lane_eco_spare,period_ns,0.888
ncc_lane_eco_spare,power_mw,43.5175
ncc_lane_eco_spare,setup_slack_ns,0.022184
ncc_lane_eco_spare,synth_cells,23781
ncc_lane_eco_spare,timed_endpoints,19340
ncc_lane_eco_spare,wire_length_um,166308
ncc_lane_eco_spare_maxnum,bench_da_rsp_ready_low_cycles,1
ncc_lane_eco_spare_maxnum,bench_fp_cycles_per_line,2
ncc_lane_eco_spare_maxnum,bench_fp_lines_per_kcycle,500
ncc_lane_eco_spare_maxnum,bench_int_lines_per_kcycle,1000
ncc_lane_eco_spare_maxnum,bench_read_beat_held_cycles,1
ncc_lane_eco_spare_maxnum,bench_reduce_response_core_cycles,28.3
ncc_lane_eco_spare_maxnum,cell_area_um2,3819.01
ncc_lane_eco_spare_maxnum,core_area_um2,9179.89
ncc_lane_eco_spare_maxnum,die_area_um2,9617.4
ncc_lane_eco_spare_maxnum,excepted_endpoints,0
ncc_lane_eco_spare_maxnum,exceptions,2
ncc_lane_eco_spare_maxnum,hold_slack_ns,0.013663
ncc_lane_eco_spare_maxnum,period_ns,0.888
ncc_lane_eco_spare_maxnum,power_mw,43.5353
ncc_lane_eco_spare_maxnum,setup_slack_ns,0.012236
ncc_lane_eco_spare_maxnum,synth_cells,24036
ncc_lane_eco_spare_maxnum,timed_endpoints,19340
ncc_lane_eco_spare_maxnum,wire_length_um,167425
ncc_lane_maxnum,bench_da_rsp_ready_low_cycles,1
ncc_lane_maxnum,bench_fp_cycles_per_line,2
ncc_lane_maxnum,bench_fp_lines_per_kcycle,500
ncc_lane_maxnum,bench_int_lines_per_kcycle,1000
ncc_lane_maxnum,bench_read_beat_held_cycles,1
ncc_lane_maxnum,bench_reduce_response_core_cycles,28.1
ncc_lane_maxnum,cell_area_um2,3741.04
ncc_lane_maxnum,core_area_um2,9179.89
ncc_lane_maxnum,die_area_um2,9617.4
ncc_lane_maxnum,excepted_endpoints,0
ncc_lane_maxnum,exceptions,2
ncc_lane_maxnum,hold_slack_ns,0.009741
ncc_lane_maxnum,period_ns,0.925
ncc_lane_maxnum,power_mw,42.0936
ncc_lane_maxnum,setup_slack_ns,0.053061
ncc_lane_maxnum,synth_cells,24036
ncc_lane_maxnum,timed_endpoints,19340
ncc_lane_maxnum,wire_length_um,164983
ncc_lane_spare,bench_da_rsp_ready_low_cycles,1
ncc_lane_spare,bench_fp_cycles_per_line,2
ncc_lane_spare,bench_fp_lines_per_kcycle,500
ncc_lane_spare,bench_int_lines_per_kcycle,1000
ncc_lane_spare,bench_read_beat_held_cycles,1
ncc_lane_spare,bench_reduce_response_core_cycles,28.1
ncc_lane_spare,cell_area_um2,3810.12
ncc_lane_spare,core_area_um2,9179.89
ncc_lane_spare,die_area_um2,9617.4
ncc_lane_spare,excepted_endpoints,0
ncc_lane_spare,exceptions,2
ncc_lane_spare,hold_slack_ns,0.009557
ncc_lane_spare,period_ns,0.925
ncc_lane_spare,power_mw,42.2714
ncc_lane_spare,setup_slack_ns,0.053084
ncc_lane_spare,synth_cells,23781
ncc_lane_spare,timed_endpoints,19340
ncc_lane_spare,wire_length_um,166207
ncc_lane_spare_maxnum,bench_da_rsp_ready_low_cycles,1
ncc_lane_spare_maxnum,bench_fp_cycles_per_line,2
ncc_lane_spare_maxnum,bench_fp_lines_per_kcycle,500
ncc_lane_spare_maxnum,bench_int_lines_per_kcycle,1000
ncc_lane_spare_maxnum,bench_read_beat_held_cycles,1
ncc_lane_spare_maxnum,bench_reduce_response_core_cycles,28.1
ncc_lane_spare_maxnum,cell_area_um2,3810.12
ncc_lane_spare_maxnum,core_area_um2,9179.89
ncc_lane_spare_maxnum,die_area_um2,9617.4
ncc_lane_spare_maxnum,excepted_endpoints,0
ncc_lane_spare_maxnum,exceptions,2
ncc_lane_spare_maxnum,hold_slack_ns,0.009558
ncc_lane_spare_maxnum,period_ns,0.925
ncc_lane_spare_maxnum,power_mw,42.2866
ncc_lane_spare_maxnum,setup_slack_ns,0.02688
ncc_lane_spare_maxnum,synth_cells,24036
ncc_lane_spare_maxnum,timed_endpoints,19340
ncc_lane_spare_maxnum,wire_length_um,167323
saimaa_ncc,bench_da_rsp_ready_low_cycles,1
saimaa_ncc,bench_fp_cycles_per_line,2
saimaa_ncc,bench_fp_lines_per_kcycle,500
saimaa_ncc,bench_int_lines_per_kcycle,1000
saimaa_ncc,bench_read_beat_held_cycles,1
saimaa_ncc,bench_reduce_response_core_cycles,28.1
saimaa_ncc,cell_area_um2,6669.4
saimaa_ncc,core_area_um2,69295.2
saimaa_ncc,die_area_um2,93290.4
saimaa_ncc,excepted_endpoints,656
saimaa_ncc,exceptions,16
saimaa_ncc,fp_line_rate_per_kcycle,1000
saimaa_ncc,hold_slack_ns,0.006638
saimaa_ncc,max_delays_ns,5.925
saimaa_ncc,period_ns,0.925
saimaa_ncc,power_mw,208.366
saimaa_ncc,setup_slack_ns,0.037374
saimaa_ncc,synth_cells,27070
saimaa_ncc,timed_endpoints,38876
saimaa_ncc,wire_length_um,464805
saimaa_ncc_eco,bench_da_rsp_ready_low_cycles,1
saimaa_ncc_eco,bench_fp_cycles_per_line,2
saimaa_ncc_eco,bench_fp_lines_per_kcycle,500
saimaa_ncc_eco,bench_int_lines_per_kcycle,1000
saimaa_ncc_eco,bench_read_beat_held_cycles,1
saimaa_ncc_eco,bench_reduce_response_core_cycles,28.3
saimaa_ncc_eco,cell_area_um2,6670.76
saimaa_ncc_eco,core_area_um2,69295.2
saimaa_ncc_eco,die_area_um2,93290.4
saimaa_ncc_eco,excepted_endpoints,656
saimaa_ncc_eco,exceptions,16
saimaa_ncc_eco,fp_line_rate_per_kcycle,1000
saimaa_ncc_eco,hold_slack_ns,0.009978
saimaa_ncc_eco,max_delays_ns,5.888
saimaa_ncc_eco,period_ns,0.888
saimaa_ncc_eco,power_mw,214.254
saimaa_ncc_eco,setup_slack_ns,0.023298
saimaa_ncc_eco,synth_cells,27070
saimaa_ncc_eco,timed_endpoints,38876
saimaa_ncc_eco,wire_length_um,464821
saimaa_ncc_eco_maxnum,bench_da_rsp_ready_low_cycles,1
saimaa_ncc_eco_maxnum,bench_fp_cycles_per_line,2
saimaa_ncc_eco_maxnum,bench_fp_lines_per_kcycle,500
saimaa_ncc_eco_maxnum,bench_int_lines_per_kcycle,1000
saimaa_ncc_eco_maxnum,bench_read_beat_held_cycles,1
saimaa_ncc_eco_maxnum,bench_reduce_response_core_cycles,28.3
saimaa_ncc_eco_maxnum,cell_area_um2,6670.76
saimaa_ncc_eco_maxnum,core_area_um2,69295.2
saimaa_ncc_eco_maxnum,die_area_um2,93290.4
saimaa_ncc_eco_maxnum,excepted_endpoints,656
saimaa_ncc_eco_maxnum,exceptions,16
saimaa_ncc_eco_maxnum,fp_line_rate_per_kcycle,1000
saimaa_ncc_eco_maxnum,hold_slack_ns,0.009978
saimaa_ncc_eco_maxnum,max_delays_ns,5.888
saimaa_ncc_eco_maxnum,period_ns,0.888
saimaa_ncc_eco_maxnum,power_mw,214.282
saimaa_ncc_eco_maxnum,setup_slack_ns,0.023298
saimaa_ncc_eco_maxnum,synth_cells,27070
saimaa_ncc_eco_maxnum,timed_endpoints,38876
saimaa_ncc_eco_maxnum,wire_length_um,464821
saimaa_ncc_eco_spare,bench_da_rsp_ready_low_cycles,1
saimaa_ncc_eco_spare,bench_fp_cycles_per_line,2
saimaa_ncc_eco_spare,bench_fp_lines_per_kcycle,500
saimaa_ncc_eco_spare,bench_int_lines_per_kcycle,1000
saimaa_ncc_eco_spare,bench_read_beat_held_cycles,1
saimaa_ncc_eco_spare,bench_reduce_response_core_cycles,28.3
saimaa_ncc_eco_spare,cell_area_um2,6825.09
saimaa_ncc_eco_spare,core_area_um2,69295.2
saimaa_ncc_eco_spare,die_area_um2,93290.4
saimaa_ncc_eco_spare,excepted_endpoints,656
saimaa_ncc_eco_spare,exceptions,16
saimaa_ncc_eco_spare,fp_line_rate_per_kcycle,1000
saimaa_ncc_eco_spare,hold_slack_ns,0.009978
saimaa_ncc_eco_spare,max_delays_ns,5.888
saimaa_ncc_eco_spare,period_ns,0.888
saimaa_ncc_eco_spare,power_mw,215.299
saimaa_ncc_eco_spare,setup_slack_ns,0.022657
saimaa_ncc_eco_spare,synth_cells,27070
saimaa_ncc_eco_spare,timed_endpoints,38876
saimaa_ncc_eco_spare,wire_length_um,466121
saimaa_ncc_eco_spare_maxnum,bench_da_rsp_ready_low_cycles,1
saimaa_ncc_eco_spare_maxnum,bench_fp_cycles_per_line,2
saimaa_ncc_eco_spare_maxnum,bench_fp_lines_per_kcycle,500
saimaa_ncc_eco_spare_maxnum,bench_int_lines_per_kcycle,1000
saimaa_ncc_eco_spare_maxnum,bench_read_beat_held_cycles,1
saimaa_ncc_eco_spare_maxnum,bench_reduce_response_core_cycles,28.3
saimaa_ncc_eco_spare_maxnum,cell_area_um2,6825.09
saimaa_ncc_eco_spare_maxnum,core_area_um2,69295.2
saimaa_ncc_eco_spare_maxnum,die_area_um2,93290.4
saimaa_ncc_eco_spare_maxnum,excepted_endpoints,656
saimaa_ncc_eco_spare_maxnum,exceptions,16
saimaa_ncc_eco_spare_maxnum,fp_line_rate_per_kcycle,1000
saimaa_ncc_eco_spare_maxnum,hold_slack_ns,0.009978
saimaa_ncc_eco_spare_maxnum,max_delays_ns,5.888
saimaa_ncc_eco_spare_maxnum,period_ns,0.888
saimaa_ncc_eco_spare_maxnum,power_mw,215.37
saimaa_ncc_eco_spare_maxnum,setup_slack_ns,0.022657
saimaa_ncc_eco_spare_maxnum,synth_cells,27070
saimaa_ncc_eco_spare_maxnum,timed_endpoints,38876
saimaa_ncc_eco_spare_maxnum,wire_length_um,466121
saimaa_ncc_maxnum,bench_da_rsp_ready_low_cycles,1
saimaa_ncc_maxnum,bench_fp_cycles_per_line,2
saimaa_ncc_maxnum,bench_fp_lines_per_kcycle,500
saimaa_ncc_maxnum,bench_int_lines_per_kcycle,1000
saimaa_ncc_maxnum,bench_read_beat_held_cycles,1
saimaa_ncc_maxnum,bench_reduce_response_core_cycles,28.1
saimaa_ncc_maxnum,cell_area_um2,6669.4
saimaa_ncc_maxnum,core_area_um2,69295.2
saimaa_ncc_maxnum,die_area_um2,93290.4
saimaa_ncc_maxnum,excepted_endpoints,656
saimaa_ncc_maxnum,exceptions,16
saimaa_ncc_maxnum,fp_line_rate_per_kcycle,1000
saimaa_ncc_maxnum,hold_slack_ns,0.006638
saimaa_ncc_maxnum,max_delays_ns,5.925
saimaa_ncc_maxnum,period_ns,0.925
saimaa_ncc_maxnum,power_mw,208.389
saimaa_ncc_maxnum,setup_slack_ns,0.037374
saimaa_ncc_maxnum,synth_cells,27070
saimaa_ncc_maxnum,timed_endpoints,38876
saimaa_ncc_maxnum,wire_length_um,464805
saimaa_ncc_spare,bench_da_rsp_ready_low_cycles,1
saimaa_ncc_spare,bench_fp_cycles_per_line,2
saimaa_ncc_spare,bench_fp_lines_per_kcycle,500
saimaa_ncc_spare,bench_int_lines_per_kcycle,1000
saimaa_ncc_spare,bench_read_beat_held_cycles,1
saimaa_ncc_spare,bench_reduce_response_core_cycles,28.1
saimaa_ncc_spare,cell_area_um2,6823.73
saimaa_ncc_spare,core_area_um2,69295.2
saimaa_ncc_spare,die_area_um2,93290.4
saimaa_ncc_spare,excepted_endpoints,656
saimaa_ncc_spare,exceptions,16
saimaa_ncc_spare,fp_line_rate_per_kcycle,1000
saimaa_ncc_spare,hold_slack_ns,0.00664
saimaa_ncc_spare,max_delays_ns,5.925
saimaa_ncc_spare,period_ns,0.925
saimaa_ncc_spare,power_mw,209.371
saimaa_ncc_spare,setup_slack_ns,0.037405
saimaa_ncc_spare,synth_cells,27070
saimaa_ncc_spare,timed_endpoints,38876
saimaa_ncc_spare,wire_length_um,466088
saimaa_ncc_spare_maxnum,bench_da_rsp_ready_low_cycles,1
saimaa_ncc_spare_maxnum,bench_fp_cycles_per_line,2
saimaa_ncc_spare_maxnum,bench_fp_lines_per_kcycle,500
saimaa_ncc_spare_maxnum,bench_int_lines_per_kcycle,1000
saimaa_ncc_spare_maxnum,bench_read_beat_held_cycles,1
saimaa_ncc_spare_maxnum,bench_reduce_response_core_cycles,28.1
saimaa_ncc_spare_maxnum,cell_area_um2,6823.73
saimaa_ncc_spare_maxnum,core_area_um2,69295.2
saimaa_ncc_spare_maxnum,die_area_um2,93290.4
saimaa_ncc_spare_maxnum,excepted_endpoints,656
saimaa_ncc_spare_maxnum,exceptions,16
saimaa_ncc_spare_maxnum,fp_line_rate_per_kcycle,1000
saimaa_ncc_spare_maxnum,hold_slack_ns,0.00664
saimaa_ncc_spare_maxnum,max_delays_ns,5.925
saimaa_ncc_spare_maxnum,period_ns,0.925
saimaa_ncc_spare_maxnum,power_mw,209.432
saimaa_ncc_spare_maxnum,setup_slack_ns,0.037405
saimaa_ncc_spare_maxnum,synth_cells,27070
saimaa_ncc_spare_maxnum,timed_endpoints,38876
saimaa_ncc_spare_maxnum,wire_length_um,466088
