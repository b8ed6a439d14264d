name,figure,value
flcs,bench_bin_cycles,63.98
flcs,bench_idle_end_ns,207420
flcs,bench_idle_start_ns,70871
flcs,bench_partial_end_ns,110300
flcs,bench_partial_start_ns,67611
flcs,bench_workload_end_ns,229925
flcs,bench_workload_start_ns,134594
flcs,cell_area_um2,1.5337e+06
flcs,core_area_um2,4.72375e+06
flcs,die_area_um2,8.75913e+06
flcs,excepted_endpoints,17362
flcs,exceptions,41
flcs,hold_slack_ns,0.113174
flcs,max_delays_ns,8
flcs,multicycles,8
flcs,period_ns,8.333
flcs,power_mw,24.988
flcs,setup_slack_ns,0.08029
flcs,synth_cells,60097
flcs,timed_endpoints,137329
flcs,wire_length_um,6.78275e+06
flcs_133,bench_bin_cycles,63.79
flcs_133,bench_idle_end_ns,193460
flcs_133,bench_idle_start_ns,70871
flcs_133,bench_partial_end_ns,105940
flcs_133,bench_partial_start_ns,67611
flcs_133,bench_workload_end_ns,219006
flcs_133,bench_workload_start_ns,133736
flcs_133,cell_area_um2,1.54133e+06
flcs_133,core_area_um2,4.72375e+06
flcs_133,die_area_um2,8.75913e+06
flcs_133,excepted_endpoints,17368
flcs_133,exceptions,42
flcs_133,hold_slack_ns,0.117401
flcs_133,max_delays_ns,7
flcs_133,multicycles,8
flcs_133,period_ns,7.5
flcs_133,power_mw,27.3583
flcs_133,setup_slack_ns,0.311272
flcs_133,synth_cells,61101
flcs_133,timed_endpoints,137339
flcs_133,wire_length_um,6.45984e+06
flcs_eco1,bench_bin_cycles,63.98
flcs_eco1,bench_idle_end_ns,207420
flcs_eco1,bench_idle_start_ns,70871
flcs_eco1,bench_partial_end_ns,110300
flcs_eco1,bench_partial_start_ns,67611
flcs_eco1,bench_workload_end_ns,229925
flcs_eco1,bench_workload_start_ns,134594
flcs_eco1,cell_area_um2,1.53371e+06
flcs_eco1,core_area_um2,4.72375e+06
flcs_eco1,die_area_um2,8.75913e+06
flcs_eco1,excepted_endpoints,17362
flcs_eco1,exceptions,41
flcs_eco1,hold_slack_ns,0.113174
flcs_eco1,max_delays_ns,8
flcs_eco1,multicycles,8
flcs_eco1,period_ns,8.333
flcs_eco1,power_mw,24.9837
flcs_eco1,setup_slack_ns,0.079753
flcs_eco1,synth_cells,59971
flcs_eco1,timed_endpoints,137329
flcs_eco1,wire_length_um,6.783e+06
flcs_eco1_metal,bench_bin_cycles,63.98
flcs_eco1_metal,bench_idle_end_ns,207420
flcs_eco1_metal,bench_idle_start_ns,70871
flcs_eco1_metal,bench_partial_end_ns,110300
flcs_eco1_metal,bench_partial_start_ns,67611
flcs_eco1_metal,bench_workload_end_ns,229925
flcs_eco1_metal,bench_workload_start_ns,134594
flcs_eco1_metal,cell_area_um2,1.54291e+06
flcs_eco1_metal,core_area_um2,4.72375e+06
flcs_eco1_metal,die_area_um2,8.75913e+06
flcs_eco1_metal,excepted_endpoints,17362
flcs_eco1_metal,exceptions,41
flcs_eco1_metal,hold_slack_ns,0.106901
flcs_eco1_metal,max_delays_ns,8
flcs_eco1_metal,multicycles,8
flcs_eco1_metal,period_ns,8.333
flcs_eco1_metal,power_mw,25.0259
flcs_eco1_metal,setup_slack_ns,0.068574
flcs_eco1_metal,synth_cells,59971
flcs_eco1_metal,timed_endpoints,137329
flcs_eco1_metal,wire_length_um,6.79058e+06
flcs_spare,bench_bin_cycles,63.98
flcs_spare,bench_idle_end_ns,207420
flcs_spare,bench_idle_start_ns,70871
flcs_spare,bench_partial_end_ns,110300
flcs_spare,bench_partial_start_ns,67611
flcs_spare,bench_workload_end_ns,229925
flcs_spare,bench_workload_start_ns,134594
flcs_spare,cell_area_um2,1.54291e+06
flcs_spare,core_area_um2,4.72375e+06
flcs_spare,die_area_um2,8.75913e+06
flcs_spare,excepted_endpoints,17362
flcs_spare,exceptions,41
flcs_spare,hold_slack_ns,0.106901
flcs_spare,max_delays_ns,8
flcs_spare,multicycles,8
flcs_spare,period_ns,8.333
flcs_spare,power_mw,25.0256
flcs_spare,setup_slack_ns,0.067734
flcs_spare,synth_cells,60097
flcs_spare,timed_endpoints,137329
flcs_spare,wire_length_um,6.79033e+06
