source flow/dfe/setup.tcl
source flow/libraries.tcl

read_db $build/2_floorplan.odb
read_constraints $sdc_func
source flow/parasitics.tcl
set_estimate_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers

# timing driven, because the lane adders' sums cross to their closed registers, which sit
# free between the lane and the lane sum adder
global_placement -density $placement_density -timing_driven
source flow/dfe/place.tcl

source flow/scan.tcl

# every endpoint is constrained and the grid reaches every supply pin
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [string trim [utl::teeStringEnd]]
if {$problems ne ""} {
  error "constraints: $problems"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_global.odb
