source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/dfe/repair.tcl
source flow/buffer_chains.tcl
source flow/clock_fanout.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repair on global-route parasitics. The incremental route starts after the repair, because
# started before it, the router's edge usage wrapped round during repair (GRT-0228 in run 6).
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
# sizing only: buffering strung chains again here, and taking them out after global
# routing crashes the router (remove_buffers in GlobalRouter::removeNet, run 6)
if {$repair_setup} {
  repair_timing -setup -skip_pin_swap -skip_buffering
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_incremental.rpt

# one round only: the incremental route after a second round of diodes ran for over 20
# minutes, disabling the lane clock rules one net at a time, so the router repairs the rest
repair_antennas -iterations 1 -ratio_margin 30
split_clock_nets $clock_fanout sg13g2_buf_4

# the diodes load their nets past the fanout limit of 8, so those nets are buffered again
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_tns -digits 3 > $build/reports/5_1_grt_summary.txt
report_worst_slack -max -digits 3 >> $build/reports/5_1_grt_summary.txt
report_worst_slack -min -digits 3 >> $build/reports/5_1_grt_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/5_1_grt_summary.txt
utl::redirectFileAppendBegin $build/reports/5_1_grt_summary.txt
report_design_area
utl::redirectFileEnd

write_db $build/5_1_grt.odb
