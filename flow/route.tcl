source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/decap.tcl

read_db $build/5_1_grt.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers

# Decap and filler cells go in before detailed routing, where they route clean. The decap
# is LOCKED, so that remove_fillers here and in the later stages leaves it in place.
set decap [insert_decap_cells $decap_target $decap_share]
set output [open $build/reports/5_route_decap.txt w]
puts $output "decap inserted: [tcl::mathop::+ {*}[dict values [dict get $decap masters]]]"
dict for {name number} [dict get $decap masters] {
  puts $output "decap $name: $number"
}
puts $output [format "decap capacitance: %.3f nF" [expr {[dict get $decap cap] / 1e6}]]
close $output

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
write_db $build/5_2_route.odb

# long nets can still break the antenna rules after routing. The filler cells are taken
# out while the diodes are placed, or their legalization fails (DPL-0036)
set round 1
while {[check_antennas -report_file $build/reports/5_route_antennas.rpt] && $round <= 3} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
  incr round
}

write_db $build/5_route.odb
