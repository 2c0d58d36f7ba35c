name,figure,value
dfe,bench_busy_end_ns,88354.8
dfe,bench_busy_start_ns,2836.08
dfe,bench_cycles,26161
dfe,bench_stall_end_ns,102041
dfe,bench_stall_start_ns,89940.1
dfe,bench_throughput_msym_s,17.1875
dfe,cell_area_um2,817404
dfe,core_area_um2,3.0904e+06
dfe,die_area_um2,3.16799e+06
dfe,excepted_endpoints,228
dfe,exceptions,22
dfe,hold_slack_ns,0.031595
dfe,max_delays_ns,5
dfe,period_ns,7.2727
dfe,power_mw,105.771
dfe,setup_slack_ns,0.600464
dfe,synth_cells,42748
dfe,timed_endpoints,34667
dfe,wire_length_um,2.79727e+06
