name,figure,value
dfe,bench_busy_end_ns,88463.9
dfe,bench_busy_start_ns,2945.16
dfe,bench_cycles,26175
dfe,bench_stall_end_ns,102143
dfe,bench_stall_start_ns,90041.9
dfe,bench_throughput_msym_s,17.1875
dfe,cell_area_um2,825356
dfe,core_area_um2,3.0904e+06
dfe,die_area_um2,3.16799e+06
dfe,excepted_endpoints,222
dfe,exceptions,22
dfe,hold_slack_ns,0.029413
dfe,max_delays_ns,5
dfe,period_ns,7.2727
dfe,power_mw,111.579
dfe,setup_slack_ns,-0.328374
dfe,synth_cells,41672
dfe,timed_endpoints,32729
dfe,wire_length_um,2.80837e+06
