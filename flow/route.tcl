source flow/dfe/setup.tcl
source flow/libraries.tcl

read_db $build/5_1_grt.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers

# filler cells go in before detailed routing, where they route clean
filler_placement $fill_cells
global_connect
check_placement -verbose

set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer -verbose 1]
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/5_route_maze.log {*}$route_options

# long nets can still break the antenna rules after routing
set round 1
while {[check_antennas -report_file $build/reports/5_route_antennas.rpt] && $round <= 3} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build/reports/5_route_drc.rpt {*}$route_options
  incr round
}

write_db $build/5_route.odb
