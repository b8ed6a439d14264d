name,figure,value
flcs,bench_bin_cycles,63.98
flcs,bench_idle_end_ns,208680
flcs,bench_idle_start_ns,72131
flcs,bench_partial_end_ns,111560
flcs,bench_partial_start_ns,68871
flcs,bench_workload_end_ns,231183
flcs,bench_workload_start_ns,135853
flcs,cell_area_um2,1.50377e+06
flcs,core_area_um2,4.72279e+06
flcs,die_area_um2,8.75913e+06
flcs,excepted_endpoints,17346
flcs,exceptions,41
flcs,hold_slack_ns,0.115192
flcs,max_delays_ns,8
flcs,multicycles,8
flcs,period_ns,8.333
flcs,power_mw,25.3121
flcs,setup_slack_ns,0.051187
flcs,synth_cells,59842
flcs,timed_endpoints,137277
flcs,wire_length_um,6.26866e+06
