source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/buffer_chains.tcl

read_db $build/3_global.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use

# repair leaves nets under case analysis alone, so the scan enable is released while its tree is built
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_setup_without_chains

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $build/reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/3_place_hold.txt
report_tns -digits 3 > $build/reports/3_place_summary.txt
report_wns -digits 3 >> $build/reports/3_place_summary.txt
report_worst_slack -max -digits 3 >> $build/reports/3_place_summary.txt
report_worst_slack -min -digits 3 >> $build/reports/3_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/3_place_summary.txt
utl::redirectFileAppendBegin $build/reports/3_place_summary.txt
report_design_area
utl::redirectFileEnd

write_db $build/3_place.odb
