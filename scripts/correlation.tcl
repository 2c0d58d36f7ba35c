set correlation_limit 0.10

# judgement of a finished table, in plain tclsh

if {[info exists ::env(CORRELATION_TABLE)]} {
  set file [open $::env(CORRELATION_TABLE)]
  set rows [dict create]
  foreach line [split [read $file] \n] {
    if {![regexp {^correlation: (\S+) +(slow|fast) } $line -> label corner]} continue
    set taps [dict create]
    foreach field [lrange $line 9 end] {
      if {![regexp {^(\w+)=([-0-9.]+)$} $field -> tap arrival]} {
        error "correlation: unparsed field '$field' in '$line'"
      }
      dict set taps $tap $arrival
    }
    dict set rows $label $corner [dict create latency [lindex $line 6] taps $taps]
  }
  close $file
  set failures 0
  foreach corner {slow fast} {
    foreach label {5_1_grt_clock 5_route} {
      if {![dict exists $rows $label $corner]} {
        error "correlation: no $label row at the $corner corner in $::env(CORRELATION_TABLE)"
      }
    }
    set estimate [dict get $rows 5_1_grt_clock $corner]
    set extracted [dict get $rows 5_route $corner]
    set pairs [list mean [dict get $estimate latency] [dict get $extracted latency]]
    if {[dict size [dict get $extracted taps]] == 0} {
      error "correlation: no tap points in the 5_route row at the $corner corner"
    }
    dict for {tap arrival} [dict get $extracted taps] {
      if {![dict exists $estimate taps $tap]} {
        error "correlation: tap point $tap missing from the 5_1_grt_clock row at the $corner corner"
      }
      lappend pairs $tap [dict get $estimate taps $tap] $arrival
    }
    foreach {name estimated actual} $pairs {
      set error [expr {$estimated - $actual}]
      set verdict [expr {abs($error) <= $correlation_limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      puts [format "%s correlation %-6s %-6s global route %.3f ns, extracted %.3f ns, error %+.3f ns" \
        $verdict $corner $name $estimated $actual $error]
    }
  }
  if {$failures} {
    puts "FAIL correlation: $failures figures more than $correlation_limit ns from the extraction"
    exit 1
  }
  puts "PASS correlation: global-route clock latency within $correlation_limit ns of the extraction, mean and every tap point, slow and fast"
  exit 0
}

source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

# Rows of a stage database, with the parasitics that the flow uses there: placement or
# global-route estimates, or the corner SPEFs. At global route the table has the flow's
# plain estimate (5_1_grt) and the clock-tree steps' calibrated one (5_1_grt_clock), whose
# signal columns are left out, since it holds the clock figures on every net.
set database $::env(CORRELATION_DB)
set parasitics $::env(CORRELATION_PARASITICS)
set label $::env(CORRELATION_LABEL)
if {![file isfile $database]} {
  error "correlation: no database at '$database'"
}
read_db $database
set block [ord::get_db_block]
if {[llength [get_cells -quiet clock_tap_*]] == 0} {
  error "correlation: $database has no clock tap points, so no tree to compare"
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimate_rc

proc late_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "correlation: no rising arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

proc stage_rows {label signal_columns} {
  global block sram_master
  set registers [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"]
  if {[llength $registers] == 0} {
    error "correlation: no core registers"
  }
  set taps [lsort [lmap cell [get_cells clock_tap_*] {get_full_name $cell}]]
  set lines {}
  foreach corner {slow fast} {
    if {$signal_columns} {
      set setup [format %8.3f [worst_slack -max -corner $corner]]
      set tns [format %9.1f [total_negative_slack -max -corner $corner]]
      set hold [format %8.3f [worst_slack -min -corner $corner]]
    } else {
      lassign {- - -} setup tns hold
    }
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
    set advances [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram_master} continue
      regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
      set lane_values [dict get $lanes $lane]
      set lane_mean [expr {[tcl::mathop::+ {*}$lane_values] / [llength $lane_values]}]
      foreach pin_name {A_CLK B_CLK} {
        dict lappend advances $lane [expr {$lane_mean - [late_arrival [get_pins [$inst getName]/$pin_name] $corner]}]
      }
    }
    set advance_text [join [lmap lane [lsort [dict keys $advances]] {
      format %.3f [tcl::mathfunc::min {*}[dict get $advances $lane]]
    }] /]
    set tap_text [lmap tap $taps {
      regsub {^clock_tap_} $tap {} region
      format %s=%.3f $region [late_arrival [get_pins $tap/A] $corner]
    }]
    lappend lines [format "%-14s %-5s %8s %9s %8s %8.3f %8.3f  %-23s %s" \
      $label $corner $setup $tns $hold $mean $spread $advance_text $tap_text]
  }
  foreach line $lines {
    puts "correlation: $line"
  }
}

puts "correlation: label corner setup tns hold latency spread sram_advance_by_lane tap_arrivals"
switch $parasitics {
  placement {
    estimate_parasitics -placement
    stage_rows $label 1
  }
  global_routing {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
    foreach {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
    stage_rows $label 1
    estimate_stage_parasitics -global_routing
    stage_rows ${label}_clock 0
  }
  default {
    read_corner_spefs $parasitics
    stage_rows $label 1
  }
}
