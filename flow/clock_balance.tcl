source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/clock_regions.tcl

read_db $build/4_cts.odb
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

# The clock is balanced again on global-route parasitics, and the SRAM clocks chosen after
# it, by cell swaps alone. The database is written for the global-route stage, which routes
# it again in a session of its own: after the swaps the parasitics estimator no longer
# matches the route (EST-0104), and new nets leave it inconsistent as well.
global_route -congestion_report_file $build/reports/5_0_congestion.rpt
set balance_parasitics -global_routing
find_branches
balance_branches 4 0.03 0
set lanes [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^sram_clock_lane(\d+)_buffer$} [$inst getName] -> lane] ? $lane : [continue]}
}]]
choose_sram_clocks $lanes $sram_trims $sram_buffers
detailed_placement
check_placement -verbose
write_db $build/5_0_balance.odb
