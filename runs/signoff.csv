name,figure,value
dfe,bench_busy_end_ns,88463.9
dfe,bench_busy_start_ns,2945.16
dfe,bench_cycles,26175
dfe,bench_stall_end_ns,102143
dfe,bench_stall_start_ns,90041.9
dfe,bench_throughput_msym_s,17.1875
dfe,cell_area_um2,810792
dfe,core_area_um2,3.0904e+06
dfe,die_area_um2,3.16799e+06
dfe,excepted_endpoints,212
dfe,exceptions,22
dfe,hold_slack_ns,-0.743932
dfe,max_delays_ns,5
dfe,period_ns,7.2727
dfe,power_mw,111.215
dfe,setup_slack_ns,-26.9273
dfe,synth_cells,41126
dfe,timed_endpoints,32696
dfe,wire_length_um,3.02017e+06
