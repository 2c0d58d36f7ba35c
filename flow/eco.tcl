source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/dfe/repair.tcl

read_db $build/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use

# extracted timing of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
set hold_slack [worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [worst_slack -max]
puts [format "eco: routed worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
report_tns -digits 3 > $build/reports/5_3_eco_before.txt
report_worst_slack -max -digits 3 >> $build/reports/5_3_eco_before.txt
report_worst_slack -min -digits 3 >> $build/reports/5_3_eco_before.txt

# cells and places before the round, to find the nets whose pins change
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

if {$hold_slack < 0 || $setup_slack < 0} {
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental

  # hold first, because its buffers load the setup paths
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set_case_analysis 0 [get_ports scan_en]
  repair_design -max_wire_length $max_wire_length
  if {$repair_setup} {
    repair_timing -setup -skip_pin_swap -skip_buffering
  }
  detailed_placement

  # wires of every net on a new, resized or moved cell are routed again
  set after [cell_states $block]
  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1

  # the rerouted nets can break the antenna rules again
  set round 1
  while {[check_antennas -report_file $build/reports/5_3_eco_antennas.rpt] && $round <= 3} {
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
    incr round
  }
  filler_placement $fill_cells
  global_connect
}

write_db $build/5_3_eco.odb
