source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/dfe/repair.tcl
source flow/buffer_chains.tcl

read_db $build/5_0_balance.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_estimate_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repair on global-route parasitics. The incremental route starts after the repair, because
# started before it, the router's edge usage wrapped round during repair (GRT-0228 in run 6).
# the SRAM pins' own slew and capacitance limits were broken on the routed database of
# run 9, so repair keeps a margin under every limit
# Repair leaves nets under case analysis alone, so the test and scan enables are released
# while it runs: in run 11 the reset bypass gates, placed in their regions, were left on
# one unbuffered net from the test-mode gate at a 5.7 ns slew.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# sizing only: buffering strung chains again here, and taking them out after global
# routing crashes the router (remove_buffers in GlobalRouter::removeNet, run 6)
if {$repair_setup} {
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $grt_setup_margin
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $grt_hold_margin {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_incremental.rpt

# One round only: the incremental route after a second round of diodes ran for over 20
# minutes, disabling the lane clock rules one net at a time, so the router repairs the
# rest. Clock nets keep their diodes beside their eight loads, since sign-off counts the
# fanout without antenna diodes, and a net split here reached detailed routing without
# guides (run 9).
repair_antennas -iterations 1 -ratio_margin 30

# the diodes load signal nets past the fanout limit of 8 in the repair's count, so those
# nets are buffered again. In run 11 the diodes and these buffers took the worst setup
# slack from -0.392 to -0.562 ns, so the gates are sized again after them.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$repair_setup} {
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $grt_setup_margin
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Diodes beside the SRAMs' pins and beside the cells that the SRAMs drive, after the last
# repair of this stage, so that no buffer comes between a pin and its diode here. Each
# diode takes the free sites nearest its point, and legalization moves placed cells off
# them. A diode that legalization moved away from its pin, such as one of the antenna
# repair's, is replaced in the next pass.
source flow/sram_diodes.tcl
global_route -start_incremental
foreach pass {1 2 3} {
  set diodes [place_sram_diodes $sram_master sram_diode 1]
  if {[llength $diodes] == 0} break
  detailed_placement
  foreach diode $diodes {
    $diode setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_tns -digits 3 > $build/reports/5_1_grt_summary.txt
report_worst_slack -max -digits 3 >> $build/reports/5_1_grt_summary.txt
report_worst_slack -min -digits 3 >> $build/reports/5_1_grt_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/5_1_grt_summary.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $build/reports/5_1_grt_setup.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap} -digits 3 >> $build/reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end > $build/reports/5_1_grt_hold.txt
report_checks -path_delay min -group_path_count 2 -digits 3 >> $build/reports/5_1_grt_hold.txt
utl::redirectFileAppendBegin $build/reports/5_1_grt_summary.txt
report_design_area
utl::redirectFileEnd

write_db $build/5_1_grt.odb
