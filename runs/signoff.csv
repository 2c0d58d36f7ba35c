name,figure,value
dfe,bench_busy_end_ns,88471.2
dfe,bench_busy_start_ns,2952.43
dfe,bench_cycles,26178
dfe,bench_stall_end_ns,102157
dfe,bench_stall_start_ns,90056.4
dfe,bench_throughput_msym_s,17.1875
dfe,cell_area_um2,813083
dfe,core_area_um2,3.0904e+06
dfe,die_area_um2,3.16799e+06
dfe,excepted_endpoints,226
dfe,exceptions,22
dfe,hold_slack_ns,0.030491
dfe,max_delays_ns,5
dfe,period_ns,7.2727
dfe,power_mw,105.016
dfe,setup_slack_ns,0.694695
dfe,synth_cells,42581
dfe,timed_endpoints,34656
dfe,wire_length_um,2.73347e+06
