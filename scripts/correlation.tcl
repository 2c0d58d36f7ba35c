source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

# one line of the correlation table for a stage database, with the parasitics that the
# flow uses at that stage: placement or global-route estimates, or the corner SPEFs
set database $::env(CORRELATION_DB)
set parasitics $::env(CORRELATION_PARASITICS)
set label $::env(CORRELATION_LABEL)
if {![file isfile $database]} {
  error "correlation: no database at '$database'"
}
read_db $database
set block [ord::get_db_block]
# a database before the tree is timed with ideal clocks
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $built
read_constraints $sdc_func
if {$built} {
  set_propagated_clock [all_clocks]
}
set_estimate_rc
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
    foreach {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  default {
    read_corner_spefs $parasitics
  }
}

proc late_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "correlation: no rising arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

set registers [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"]
if {[llength $registers] == 0} {
  error "correlation: no core registers"
}
set lines {}
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set arrivals {}
  set lanes [dict create]
  foreach pin $registers {
    set late [late_arrival $pin $corner]
    lappend arrivals $late
    if {[regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $pin] -> lane]} {
      dict lappend lanes $lane $late
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set advances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set lane_values [dict get $lanes $lane]
    set lane_mean [expr {[tcl::mathop::+ {*}$lane_values] / [llength $lane_values]}]
    foreach pin_name {A_CLK B_CLK} {
      dict lappend sram_advance $corner,$lane [expr {$lane_mean - [late_arrival [get_pins [$inst getName]/$pin_name] $corner]}]
    }
  }
  set advance_text [join [lmap lane [lsort [dict keys $lanes]] {
    format %.3f [tcl::mathfunc::min {*}[dict get $sram_advance $corner,$lane]]
  }] /]
  lappend lines [format "%-24s %-5s %8.3f %9.1f %8.3f %8.3f %8.3f  %s" $label $corner $setup $tns $hold $mean $spread $advance_text]
}
puts "correlation: label corner setup tns hold latency spread sram_advance_by_lane"
foreach line $lines {
  puts "correlation: $line"
}
