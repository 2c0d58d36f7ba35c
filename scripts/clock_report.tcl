source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/4_cts.odb"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/reports/clock.txt"}]
if {![file isfile $database]} {
  error "clock_report: no database at '$database'"
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_estimate_rc
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# a routed database is timed with the corner SPEFs that its stage extracted beside it
if {$routed} {
  read_corner_spefs [file rootname $database].spef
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
set failures {}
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
    if {[llength $arrivals] == 0} {
      error "clock_report: no arrivals on $clock in $corner"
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

# SRAM clock advance against the mean of its own lane's registers and of all core registers.
# The slow window is the planned advance within 0.15 ns. At the fast corner the tap's buffers
# give about half as much, and the lower end there still covers the SRAM inputs' 0.40 ns of
# hold and 0.05 ns of uncertainty less a register's 0.12 ns clock-to-output.
set advance_window(slow) [list [expr {$sram_clock_advance - 0.15}] [expr {$sram_clock_advance + 0.15}]]
set advance_window(fast) {0.35 0.65}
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
      if {![dict exists $lane_mean $corner,$lane]} {
        error "clock_report: no registers of lane $lane in $corner"
      }
      set arrival [late_arrival $pin $corner]
      set lane_registers [lindex [summary [dict get $lane_mean $corner,$lane]] 2]
      set all_registers [dict get $register_mean $corner,core_clk]
      set advance [expr {$lane_registers - $arrival}]
      lappend lines [format "%-60s %-6s %8.3f %8.3f %8.3f %8.3f" [get_full_name $pin] $corner $arrival \
        $lane_registers $all_registers $advance]
      lassign $advance_window($corner) low high
      if {$advance < $low || $advance > $high} {
        lappend failures [format "sram_advance %s %s: %.3f ns, window %.2f to %.2f ns" [get_full_name $pin] $corner $advance $low $high]
      }
    }
  }
}
if {$sram_pins == 0} {
  error "clock_report: no SRAM clock pins"
}

# fanout of every net of the tree, from the clock ports down through buffers, inverters
# and clock gates, because Liberty's fanout limit binds the tree too
set tree_cells {^sg13g2_(buf|inv|dlygate\w*|slgcp)_}
set pending {}
foreach port {clk cfg_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set visited [dict create]
set largest 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  # antenna diodes aside, as sign-off counts the fanout
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  set largest [expr {max($largest, [llength $loads])}]
  if {[llength $loads] > $clock_fanout} {
    lappend failures "clock_fanout [$net getName]: [llength $loads] loads, limit $clock_fanout"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![regexp $tree_cells [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
lappend lines ""
lappend lines "clock tree: [dict size $visited] nets, largest fanout $largest, limit $clock_fanout"

lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "clock_report: [llength $failures] failed"

set output [open $report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
if {[llength $failures]} {
  exit 1
}
