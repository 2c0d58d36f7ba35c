source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/dfe/repair.tcl
source flow/buffer_chains.tcl
source flow/clock_fanout.tcl
source flow/sram_outputs.tcl
source flow/clock_placement.tcl
source flow/clock_regions.tcl

read_db $build/3_place.odb
read_constraints $sdc_func
source flow/parasitics.tcl
set_estimate_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use

source flow/dfe/clock.tcl
source flow/spare_clock.tcl
write_db $build/4_cts_tree.odb

# port budgets follow the tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

buffer_sram_outputs $sram_master 0.064 $sram_output_share sg13g2_buf_4 [expr {$sram_halo + 1.0}]
detailed_placement
estimate_parasitics -placement

repair_design -max_wire_length $max_wire_length
# with the margin that global route and extraction are known to take off (flow/dfe/repair.tcl);
# chained rebuffer cells are taken out and the rest sized again, as after placement
if {$repair_setup} {
  repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
  if {[remove_buffer_chains]} {
    repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $cts_setup_margin
  }
}

# the scan enable is left free so that hold repair also sees the shift paths
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $build/reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/4_cts_hold.txt
report_tns -digits 3 > $build/reports/4_cts_summary.txt
report_worst_slack -max -digits 3 >> $build/reports/4_cts_summary.txt
report_worst_slack -min -digits 3 >> $build/reports/4_cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/4_cts_summary.txt
utl::redirectFileAppendBegin $build/reports/4_cts_summary.txt
report_design_area
utl::redirectFileEnd

unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/4_cts_hold_scan.txt
report_worst_slack -min -digits 3 >> $build/reports/4_cts_hold_scan.txt

write_db $build/4_cts.odb
