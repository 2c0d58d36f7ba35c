source flow/dfe/setup.tcl
source flow/libraries.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/4_cts.odb"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/reports/clock.txt"}]
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# late rising arrival at a clock pin in one corner; report_arrival is the only command
# that takes a corner, and it prints early:late
proc late_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock_report: no rising arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

set lines {}
lappend lines "database $database, parasitics [expr {$routed ? {extracted} : {estimated from placement}}]"
lappend lines ""
lappend lines [format "%-8s %-6s %8s %8s %8s %8s %8s" clock corner flops min mean max skew]

# registers, macros left out
set registers [dict create]
foreach clock {core_clk cfg_clk} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"]
  if {[llength $pins] == 0} {
    error "clock_report: no registers on $clock"
  }
  dict set registers $clock $pins
}

set lane_mean [dict create]
foreach corner {slow fast} {
  foreach clock {core_clk cfg_clk} {
    set arrivals {}
    foreach pin [dict get $registers $clock] {
      set late [late_arrival $pin $corner]
      lappend arrivals $late
      if {$clock eq "core_clk" && [regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $pin] -> lane]} {
        dict lappend lane_mean $corner,$lane $late
      }
    }
    lassign [summary $arrivals] count low mean high skew
    dict set register_mean $corner,$clock $mean
    lappend lines [format "%-8s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high $skew]
  }
}

lappend lines ""
lappend lines [format "%-8s %-6s %8s %8s %8s %8s %8s" lane corner flops min mean max skew]
foreach key [lsort -dictionary [dict keys $lane_mean]] {
  lassign [split $key ,] corner lane
  lappend lines [format "%-8s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $lane $corner {*}[summary [dict get $lane_mean $key]]]
}

# SRAM clock advance against the mean of its own lane's registers and of all core registers
lappend lines ""
lappend lines [format "%-60s %-6s %8s %8s %8s %8s" "SRAM clock pin" corner arrival lane all_regs advance]
set sram_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "clock_report: no lane index in [$inst getName]"
  }
  foreach pin_name {A_CLK B_CLK} {
    set pin [get_pins "[$inst getName]/$pin_name"]
    incr sram_pins
    foreach corner {slow fast} {
      set arrival [late_arrival $pin $corner]
      set lane_registers [lindex [summary [dict get $lane_mean $corner,$lane]] 2]
      set all_registers [dict get $register_mean $corner,core_clk]
      lappend lines [format "%-60s %-6s %8.3f %8.3f %8.3f %8.3f" [get_full_name $pin] $corner $arrival \
        $lane_registers $all_registers [expr {$lane_registers - $arrival}]]
    }
  }
}
if {$sram_pins == 0} {
  error "clock_report: no SRAM clock pins"
}

set output [open $report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
