source flow/dfe/setup.tcl
source flow/libraries.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# post-route repair round, only where extracted timing still fails
unset_case_analysis [get_ports scan_en]
set hold_slack [worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
puts [format "extracted worst hold slack %.3f ns" $hold_slack]
if {$hold_slack < 0 || $repair_setup} {
  source flow/dfe/eco.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_spef $build/6_final.spef

report_checks -path_delay max -group_path_count 20 -digits 3 > $build/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/6_final_hold.txt
report_tns -digits 3 > $build/reports/6_final_summary.txt
report_worst_slack -max -digits 3 >> $build/reports/6_final_summary.txt
report_worst_slack -min -digits 3 >> $build/reports/6_final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/6_final_summary.txt
utl::redirectFileAppendBegin $build/reports/6_final_summary.txt
report_design_area
utl::redirectFileEnd
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/6_final_hold_scan.txt
report_worst_slack -min -digits 3 >> $build/reports/6_final_hold_scan.txt
