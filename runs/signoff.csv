name,figure,value
flcs,bench_bin_cycles,63.98
flcs,bench_idle_end_ns,189060
flcs,bench_idle_start_ns,155030
flcs,bench_partial_end_ns,184100
flcs,bench_partial_start_ns,120071
flcs,bench_workload_end_ns,1.06532e+06
flcs,bench_workload_start_ns,852653
flcs,cell_area_um2,1.52981e+06
flcs,core_area_um2,4.65278e+06
flcs,die_area_um2,8.66486e+06
flcs,excepted_endpoints,17340
flcs,exceptions,39
flcs,hold_slack_ns,0.096611
flcs,max_delays_ns,8
flcs,multicycles,3
flcs,period_ns,8.333
flcs,power_mw,36.4379
flcs,setup_slack_ns,-3.13935
flcs,synth_cells,61186
flcs,timed_endpoints,137158
flcs,wire_length_um,6.23465e+06
