# reports of the final database from its extracted corner parasitics
source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_corner_spefs $build/6_final.spef

report_checks -path_delay max -group_path_count 20 -digits 3 > $build/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/6_final_hold.txt
report_tns -digits 3 > $build/reports/6_final_summary.txt
report_worst_slack -max -digits 3 >> $build/reports/6_final_summary.txt
report_worst_slack -min -digits 3 >> $build/reports/6_final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/6_final_summary.txt
utl::redirectFileAppendBegin $build/reports/6_final_summary.txt
report_design_area
utl::redirectFileEnd
# hold at every SRAM input, at each corner, for the clock advance
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
foreach corner {slow fast} {
  report_checks -path_delay min -scene $corner -to $sram_inputs -group_path_count 10 -digits 3 -format end \
    > $build/reports/6_final_sram_hold_$corner.txt
}

unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/6_final_hold_scan.txt
report_worst_slack -min -digits 3 >> $build/reports/6_final_hold_scan.txt
