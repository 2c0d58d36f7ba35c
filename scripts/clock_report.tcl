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
set dbu [$block getDbUnitsPerMicron]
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

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set lines {}
set failures {}
lappend lines "database $database, parasitics [expr {$routed ? {extracted} : {estimated from placement}}]"
lappend lines ""
lappend lines [format "%-8s %-6s %8s %8s %8s %8s %8s" clock corner flops min mean max spread]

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
    lassign [summary $arrivals] count low mean high spread
    dict set register_mean $corner,$clock $mean
    dict set register_spread $corner,$clock $spread
    lappend lines [format "%-8s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high $spread]
  }
}

# spread bars of the core clock, and its mean register latency
set spread_limit(slow) 0.40
set spread_limit(fast) 0.25
lappend lines ""
lappend lines [format "%-8s %-6s %8s %8s %8s" clock corner spread limit latency]
foreach corner {slow fast} {
  set spread [dict get $register_spread $corner,core_clk]
  lappend lines [format "%-8s %-6s %8.3f %8.2f %8.3f" core_clk $corner $spread $spread_limit($corner) \
    [dict get $register_mean $corner,core_clk]]
  if {$spread > $spread_limit($corner)} {
    lappend failures [format "clock_spread core_clk %s: %.3f ns, limit %.2f ns" $corner $spread $spread_limit($corner)]
  }
}

lappend lines ""
lappend lines [format "%-8s %-6s %8s %8s %8s %8s %8s" lane corner flops min mean max spread]
foreach key [lsort -dictionary [dict keys $lane_mean]] {
  lassign [split $key ,] corner lane
  lappend lines [format "%-8s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $lane $corner {*}[summary [dict get $lane_mean $key]]]
}

# SRAM clock advance against the mean of its own lane's registers and of all core registers.
# The slow window is the planned 1.0 ns within 0.15 ns. At the fast corner the tap's buffers
# give about half as much, and the lower end there still covers the SRAM inputs' 0.40 ns of
# hold and 0.05 ns of uncertainty less a register's 0.12 ns clock-to-output. An advance
# within 0.050 ns of either edge fails too, so that a lane at an edge is trimmed, not passed.
set advance_window(slow) {0.85 1.15}
set advance_window(fast) {0.35 0.65}
set advance_guard 0.050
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
      set margin [expr {min($advance - $low, $high - $advance)}]
      if {$margin < 0.0} {
        lappend failures [format "sram_advance %s %s: %.3f ns, outside the window %.2f to %.2f ns" \
          [get_full_name $pin] $corner $advance $low $high]
      } elseif {$margin < $advance_guard} {
        lappend failures [format "sram_advance %s %s: %.3f ns, %.3f ns inside the window %.2f to %.2f ns, at least %.3f ns needed" \
          [get_full_name $pin] $corner $advance $margin $low $high $advance_guard]
      }
    }
  }
}
if {$sram_pins == 0} {
  error "clock_report: no SRAM clock pins"
}

# worst slew at the SRAM inputs, slow corner
set worst_slew -1.0
set worst_slew_pin ""
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    utl::redirectStringBegin
    report_slews -scenes slow -digits 4 $pin
    set text [string trim [utl::redirectStringEnd]]
    if {![regexp {^\S+ \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)$} $text -> rise fall]} {
      error "clock_report: unparsed slew of [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $worst_slew} {
      set worst_slew [expr {max($rise, $fall)}]
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
if {$worst_slew_pin eq ""} {
  error "clock_report: no SRAM input pins"
}
lappend lines ""
lappend lines [format "worst SRAM input slew, slow: %.3f ns at %s" $worst_slew $worst_slew_pin]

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

# Tree cells by kind, from the tree stage's names. A buffer, inverter or delay cell that
# no name claims counts as a subtree buffer when it drives a clock net, and as a dummy
# load when it sits on one and drives nothing.
set kinds {top tap fan gate clone subtree balance sram hold dummy}
array set kind_title {
  top "top level" tap "tap roots" fan "fan-out level" gate "clock gates" clone "gate clones"
  subtree "subtree buffers" balance "balancing cells" sram "SRAM taps" hold "hold buffers" dummy "dummy loads"
}
foreach kind $kinds {
  set kind_count($kind) 0
  set kind_area($kind) 0.0
}
set taps {}
set fan_count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind ""
  if {[string match clock_top_* $name]} {
    set kind top
  } elseif {[regexp {^clock_tap_(.+)$} $name -> region]} {
    set kind tap
    lappend taps [list $region $inst]
  } elseif {[regexp {^clock_fan_(.+)_\d+$} $name -> region]} {
    set kind fan
    dict incr fan_count $region
  } elseif {[string match *lgcp* $master]} {
    set kind [expr {[string match *_clone_* $name] ? "clone" : "gate"}]
  } elseif {[string match clock_bal_* $name] || [string match clock_free_* $name]} {
    set kind balance
  } elseif {[regexp {^sram_clock_lane\d+_(buffer|trim|delay)$} $name]} {
    set kind sram
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} {
    set on_clock 0
    set drives_clock 0
    set drives_load 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isInputSignal] && [dict exists $visited [$net getName]]} {
        set on_clock 1
      } elseif {[$iterm isOutputSignal]} {
        set drives_clock [dict exists $visited [$net getName]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set drives_load 1
          }
        }
      }
    }
    if {$drives_clock} {
      set kind subtree
    } elseif {$on_clock && !$drives_load} {
      set kind dummy
    }
  }
  if {$kind ne ""} {
    incr kind_count($kind)
    set kind_area($kind) [expr {$kind_area($kind) + [cell_area $inst]}]
  }
}
lappend lines ""
lappend lines [format "%-18s %8s %12s" "tree cells" count area_um2]
foreach kind $kinds {
  lappend lines [format "%-18s %8d %12.1f" $kind_title($kind) $kind_count($kind) $kind_area($kind)]
}

# tap points: loads on the root's output, arrival in and out at both corners
lappend lines ""
lappend lines [format "%-10s %-14s %6s %8s %8s %8s %8s %8s" region cell fanout fan_cells in_slow out_slow in_fast out_fast]
foreach tap [lsort -dictionary -index 0 $taps] {
  lassign $tap region inst
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set input [$iterm getMTerm]
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    error "clock_report: tap point [$inst getName] is not connected"
  }
  set fanout 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
      incr fanout
    }
  }
  set arrivals {}
  foreach corner {slow fast} {
    foreach mterm [list $input [$output getMTerm]] {
      lappend arrivals [late_arrival [get_pins "[$inst getName]/[$mterm getName]"] $corner]
    }
  }
  set fan_cells [expr {[dict exists $fan_count $region] ? [dict get $fan_count $region] : 0}]
  lappend lines [format "%-10s %-14s %6d %8d %8.3f %8.3f %8.3f %8.3f" $region [[$inst getMaster] getName] $fanout $fan_cells {*}$arrivals]
}
if {[llength $taps] == 0} {
  lappend lines "no tap points"
}

# Top-level wire at the default width, from a DEF written here, which is what the GDS is
# drawn from: a net that has lost its rule is written without it, and every piece of it
# is then drawn at the default width however the database's wires were made (release 2.0).
proc def_routes {def_file pattern} {
  set channel [open $def_file]
  set nets [dict create]
  set in_nets 0
  set current ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[string match $pattern $name] ? $name : ""}]
      if {$current ne ""} {
        dict set nets $current ""
      }
    }
    if {$current ne ""} {
      dict append nets $current " $line"
      if {[regexp {;\s*$} $line]} {
        set current ""
      }
    }
  }
  close $channel
  if {!$in_nets} {
    error "clock_report: no NETS section in $def_file"
  }
  return $nets
}

# lengths in database units by layer, at the rule's width or the default width
proc route_lengths {text rule_widths} {
  set lengths [dict create]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
  set has_rule [expr {[lsearch -exact $tokens NONDEFAULTRULE] >= 0 && [lindex $tokens [expr {[lsearch -exact $tokens NONDEFAULTRULE] + 1}]] eq "clock_top"}]
  set layer ""
  set kind default
  set last {}
  set point {}
  set in_point 0
  set in_rect 0
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token in {ROUTED NEW}} {
      incr index
      set layer [lindex $tokens $index]
      set kind [expr {[dict exists $rule_widths $layer] ? "rule" : "default"}]
      set last {}
      set in_rect 0
    } elseif {$token in {TAPER TAPERRULE}} {
      set kind default
    } elseif {$token in {RECT VIRTUAL}} {
      set in_rect [expr {$token eq "RECT"}]
    } elseif {$token eq "("} {
      set in_point 1
      set point {}
    } elseif {$token eq ")"} {
      set in_point 0
      if {$in_rect} {
        set in_rect 0
        continue
      }
      # the connection list comes before the routes
      if {$layer eq ""} continue
      lassign $point x y
      if {[llength $last]} {
        set x [expr {$x eq "*" ? [lindex $last 0] : $x}]
        set y [expr {$y eq "*" ? [lindex $last 1] : $y}]
        dict incr lengths "$layer [expr {$has_rule ? $kind : "default"}]" [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$in_point} {
      lappend point $token
    }
  }
  return [list $has_rule $lengths]
}

if {$routed} {
  set rule [$block findNonDefaultRule clock_top]
  if {$rule eq "NULL"} {
    error "clock_report: no non-default rule clock_top in a routed database"
  }
  # the layers on which the rule widens the wire
  set rule_widths [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      dict set rule_widths [$layer getName] [$layer_rule getWidth]
    }
  }
  if {[dict size $rule_widths] == 0} {
    error "clock_report: rule clock_top widens no layer"
  }
  set def_file [file join [file dirname $report] clock_report_top_level.def]
  write_def $def_file
  set routes [def_routes $def_file clock_top_net_*]
  file delete $def_file
  if {[dict size $routes] == 0} {
    error "clock_report: no top-level nets in the DEF"
  }
  lappend lines ""
  lappend lines [format "%-18s %5s %12s %12s %12s" "top-level net" rule rule_um default_um other_um]
  set total_default 0.0
  dict for {name text} [lsort -stride 2 -dictionary $routes] {
    lassign [route_lengths $text $rule_widths] has_rule lengths
    set at_rule 0.0
    set at_default 0.0
    set other 0.0
    dict for {key length} $lengths {
      lassign $key layer kind
      set um [expr {$length / double($dbu)}]
      if {![dict exists $rule_widths $layer]} {
        set other [expr {$other + $um}]
      } elseif {$kind eq "rule"} {
        set at_rule [expr {$at_rule + $um}]
      } else {
        set at_default [expr {$at_default + $um}]
      }
    }
    set total_default [expr {$total_default + $at_default}]
    lappend lines [format "%-18s %5s %12.1f %12.1f %12.1f" $name [expr {$has_rule ? "yes" : "no"}] $at_rule $at_default $other]
    if {!$has_rule} {
      lappend failures "top_level_rule $name: written without rule clock_top"
    }
  }
  set widened [join [dict keys $rule_widths] ", "]
  lappend lines [format "top-level wire on %s at the default width: %.1f um" $widened $total_default]
  if {$total_default > 0.0} {
    lappend failures [format "top_level_width: %.1f um of top-level wire on %s at the default width" $total_default $widened]
  }
}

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
