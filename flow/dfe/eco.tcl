remove_fillers
global_route -start_incremental
if {$repair_setup} {
  repair_timing -setup -skip_pin_swap
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_eco_antennas.rpt
