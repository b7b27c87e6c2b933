name,figure,value
hpm_copy,bench_far_read_lines_per_cycle,1
hpm_copy,bench_near_write_lines_per_cycle,1
hpm_copy,bench_record_to_commit_cycles,6
hpm_copy,bench_record_to_commit_unblocked_max,5
hpm_copy,bench_records_per_cycle,8
hpm_copy,cell_area_um2,5456.52
hpm_copy,core_area_um2,9461.84
hpm_copy,die_area_um2,9690.68
hpm_copy,excepted_endpoints,0
hpm_copy,exceptions,2
hpm_copy,hold_slack_ns,0.008576
hpm_copy,period_ns,0.833
hpm_copy,power_mw,79.1819
hpm_copy,setup_slack_ns,-0.004382
hpm_copy,synth_cells,31399
hpm_copy,timed_endpoints,32198
hpm_copy,wire_length_um,277760
hpm_slice,bench_far_read_lines_per_cycle,1
hpm_slice,bench_near_write_lines_per_cycle,1
hpm_slice,bench_record_to_commit_cycles,6
hpm_slice,bench_record_to_commit_unblocked_max,5
hpm_slice,bench_records_per_cycle,8
hpm_slice,cell_area_um2,10207.5
hpm_slice,core_area_um2,23522
hpm_slice,die_area_um2,23868
hpm_slice,excepted_endpoints,0
hpm_slice,exceptions,2
hpm_slice,hold_slack_ns,0.00959
hpm_slice,period_ns,0.833
hpm_slice,power_mw,271.613
hpm_slice,setup_slack_ns,0.023903
hpm_slice,synth_cells,66840
hpm_slice,timed_endpoints,60600
hpm_slice,wire_length_um,470967
hpm_top,bench_far_read_lines_per_cycle,1
hpm_top,bench_near_write_lines_per_cycle,1
hpm_top,bench_record_to_commit_cycles,6
hpm_top,bench_record_to_commit_unblocked_max,5
hpm_top,bench_records_per_cycle,8
hpm_top,cell_area_um2,5790.93
hpm_top,core_area_um2,138802
hpm_top,die_area_um2,142529
hpm_top,excepted_endpoints,64
hpm_top,exceptions,7
hpm_top,hold_slack_ns,0.010593
hpm_top,max_delays_ns,0.833
hpm_top,period_ns,0.833
hpm_top,power_mw,1200.01
hpm_top,setup_slack_ns,-0.027732
hpm_top,synth_cells,27872
hpm_top,timed_endpoints,33764
hpm_top,wire_length_um,590251
