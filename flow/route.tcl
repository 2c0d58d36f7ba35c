source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/decap.tcl

read_db $build/5_1_grt.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers

# Decap and filler cells go in before detailed routing, where they route clean. The decap
# is LOCKED, so that remove_fillers here and in the later stages leaves it in place.
insert_decap_cells $decap_target $decap_share

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
write_db $build/5_2_route.odb

# cells with a pin on a net that the antenna report gives
proc antenna_cells {report} {
  set cells {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> name]} {
      lappend cells $name
    }
  }
  close $channel
  return [lsort -unique $cells]
}

# Long nets can still break the antenna rules after routing. The filler cells are taken
# out while the diodes are placed, or their legalization fails (DPL-0036). From the second
# round on, the decap within 10 um of a cell whose pin still breaks a rule goes, so that
# its diode finds room beside it: with the decap packed in its gaps, three rounds left
# the port buffer output11108 of run 34 with a ratio of 250 and no diode that helped.
set round 1
set decap_cleared 0
set reach [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
while {[check_antennas -report_file $build/reports/5_route_antennas.rpt] && $round <= 3} {
  remove_fillers
  if {$round > 1} {
    foreach name [antenna_cells $build/reports/5_route_antennas.rpt] {
      set box [[[ord::get_db_block] findInst $name] getBBox]
      incr decap_cleared [clear_decap [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  repair_antennas -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
  incr round
}
if {[check_antennas -report_file $build/reports/5_route_antennas.rpt]} {
  puts "route: antenna violations left after [expr {$round - 1}] rounds, see $build/reports/5_route_antennas.rpt"
}

# the decap that the later stages start from
set decap [count_decap]
set output [open $build/reports/5_route_decap.txt w]
puts $output "decap inserted: [tcl::mathop::+ {*}[dict values [dict get $decap masters]]]"
dict for {name number} [dict get $decap masters] {
  puts $output "decap $name: $number"
}
puts $output [format "decap capacitance: %.3f nF" [expr {[dict get $decap cap] / 1e6}]]
puts $output "decap removed for antenna diodes: $decap_cleared"
close $output

write_db $build/5_route.odb
