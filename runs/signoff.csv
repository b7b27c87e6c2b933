name,figure,value
hpm_copy,bench_far_read_lines_per_cycle,1
hpm_copy,bench_near_write_lines_per_cycle,1
hpm_copy,bench_record_to_commit_cycles,6
hpm_copy,bench_record_to_commit_unblocked_max,5
hpm_copy,bench_records_per_cycle,8
hpm_copy,cell_area_um2,5516.05
hpm_copy,core_area_um2,9501.26
hpm_copy,die_area_um2,9730.4
hpm_copy,excepted_endpoints,0
hpm_copy,exceptions,2
hpm_copy,hold_slack_ns,0.010313
hpm_copy,period_ns,0.833
hpm_copy,power_mw,78.7096
hpm_copy,setup_slack_ns,0.012173
hpm_copy,synth_cells,31634
hpm_copy,timed_endpoints,32198
hpm_copy,wire_length_um,275935
hpm_copy_spare,bench_far_read_lines_per_cycle,1
hpm_copy_spare,bench_near_write_lines_per_cycle,1
hpm_copy_spare,bench_record_to_commit_cycles,6
hpm_copy_spare,bench_record_to_commit_unblocked_max,5
hpm_copy_spare,bench_records_per_cycle,8
hpm_copy_spare,cell_area_um2,5499.71
hpm_copy_spare,core_area_um2,9461.84
hpm_copy_spare,die_area_um2,9690.68
hpm_copy_spare,excepted_endpoints,0
hpm_copy_spare,exceptions,2
hpm_copy_spare,hold_slack_ns,0.009682
hpm_copy_spare,period_ns,0.833
hpm_copy_spare,power_mw,78.5731
hpm_copy_spare,setup_slack_ns,0.015712
hpm_copy_spare,synth_cells,31560
hpm_copy_spare,timed_endpoints,32198
hpm_copy_spare,wire_length_um,273110
hpm_slice,bench_far_read_lines_per_cycle,1
hpm_slice,bench_near_write_lines_per_cycle,1
hpm_slice,bench_record_to_commit_cycles,6
hpm_slice,bench_record_to_commit_unblocked_max,5
hpm_slice,bench_records_per_cycle,8
hpm_slice,cell_area_um2,10086.7
hpm_slice,core_area_um2,23588.1
hpm_slice,die_area_um2,23934.5
hpm_slice,excepted_endpoints,0
hpm_slice,exceptions,2
hpm_slice,hold_slack_ns,0.008139
hpm_slice,period_ns,0.833
hpm_slice,power_mw,270.057
hpm_slice,setup_slack_ns,0.054404
hpm_slice,synth_cells,68366
hpm_slice,timed_endpoints,60604
hpm_slice,wire_length_um,487173
hpm_slice_eco1,bench_far_read_lines_per_cycle,1
hpm_slice_eco1,bench_near_write_lines_per_cycle,1
hpm_slice_eco1,bench_record_to_commit_cycles,6
hpm_slice_eco1,bench_record_to_commit_unblocked_max,5
hpm_slice_eco1,bench_records_per_cycle,8
hpm_slice_eco1,cell_area_um2,10066.5
hpm_slice_eco1,core_area_um2,23477.9
hpm_slice_eco1,die_area_um2,23823.7
hpm_slice_eco1,excepted_endpoints,0
hpm_slice_eco1,exceptions,2
hpm_slice_eco1,hold_slack_ns,0.011047
hpm_slice_eco1,period_ns,0.833
hpm_slice_eco1,power_mw,270.494
hpm_slice_eco1,setup_slack_ns,0.027395
hpm_slice_eco1,synth_cells,66939
hpm_slice_eco1,timed_endpoints,60604
hpm_slice_eco1,wire_length_um,482901
hpm_slice_spare,bench_far_read_lines_per_cycle,1
hpm_slice_spare,bench_near_write_lines_per_cycle,1
hpm_slice_spare,bench_record_to_commit_cycles,6
hpm_slice_spare,bench_record_to_commit_unblocked_max,5
hpm_slice_spare,bench_records_per_cycle,8
hpm_slice_spare,cell_area_um2,10192.5
hpm_slice_spare,core_area_um2,23477.9
hpm_slice_spare,die_area_um2,23823.7
hpm_slice_spare,excepted_endpoints,0
hpm_slice_spare,exceptions,2
hpm_slice_spare,hold_slack_ns,0.011121
hpm_slice_spare,period_ns,0.833
hpm_slice_spare,power_mw,270.499
hpm_slice_spare,setup_slack_ns,0.026568
hpm_slice_spare,synth_cells,66939
hpm_slice_spare,timed_endpoints,60604
hpm_slice_spare,wire_length_um,484331
hpm_top,bench_far_read_lines_per_cycle,1
hpm_top,bench_near_write_lines_per_cycle,1
hpm_top,bench_record_to_commit_cycles,6
hpm_top,bench_record_to_commit_unblocked_max,5
hpm_top,bench_records_per_cycle,8
hpm_top,cell_area_um2,5592.12
hpm_top,core_area_um2,139082
hpm_top,die_area_um2,142815
hpm_top,die_aspect_ratio,2.94216
hpm_top,excepted_endpoints,44
hpm_top,exceptions,7
hpm_top,hold_slack_ns,0.012259
hpm_top,max_delays_ns,0.833
hpm_top,period_ns,0.833
hpm_top,power_mw,1193.68
hpm_top,setup_slack_ns,0.029564
hpm_top,synth_cells,28368
hpm_top,timed_endpoints,33940
hpm_top,wire_length_um,598354
hpm_top_eco1,bench_far_read_lines_per_cycle,1
hpm_top_eco1,bench_near_write_lines_per_cycle,1
hpm_top_eco1,bench_record_to_commit_cycles,6
hpm_top_eco1,bench_record_to_commit_unblocked_max,5
hpm_top_eco1,bench_records_per_cycle,8
hpm_top_eco1,cell_area_um2,5329.31
hpm_top_eco1,core_area_um2,138615
hpm_top_eco1,die_area_um2,142339
hpm_top_eco1,die_aspect_ratio,2.93235
hpm_top_eco1,excepted_endpoints,64
hpm_top_eco1,exceptions,7
hpm_top_eco1,hold_slack_ns,0.009399
hpm_top_eco1,max_delays_ns,0.833
hpm_top_eco1,period_ns,0.833
hpm_top_eco1,power_mw,1194.24
hpm_top_eco1,setup_slack_ns,0.020594
hpm_top_eco1,synth_cells,28070
hpm_top_eco1,timed_endpoints,33924
hpm_top_eco1,wire_length_um,598664
hpm_top_spare,bench_far_read_lines_per_cycle,1
hpm_top_spare,bench_near_write_lines_per_cycle,1
hpm_top_spare,bench_record_to_commit_cycles,6
hpm_top_spare,bench_record_to_commit_unblocked_max,5
hpm_top_spare,bench_records_per_cycle,8
hpm_top_spare,cell_area_um2,5437.13
hpm_top_spare,core_area_um2,138615
hpm_top_spare,die_area_um2,142339
hpm_top_spare,die_aspect_ratio,2.93235
hpm_top_spare,excepted_endpoints,64
hpm_top_spare,exceptions,7
hpm_top_spare,hold_slack_ns,0.009429
hpm_top_spare,max_delays_ns,0.833
hpm_top_spare,period_ns,0.833
hpm_top_spare,power_mw,1194.26
hpm_top_spare,setup_slack_ns,0.020594
hpm_top_spare,synth_cells,28070
hpm_top_spare,timed_endpoints,33924
hpm_top_spare,wire_length_um,599116
