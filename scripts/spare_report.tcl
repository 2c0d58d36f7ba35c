source flow/dfe/setup.tcl
source flow/libraries.tcl

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/6_final.odb"}]
set report [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$build/reports/spare.txt"}]
if {![file isfile $database]} {
  error "spare_report: no database at '$database'"
}
if {![file isfile $build/1_synth.v]} {
  error "spare_report: no synthesized netlist at '$build/1_synth.v'"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 150.0
set leaf_reach 50.0
set tree_cells {^sg13g2_(buf|inv|dlygate\w*|slgcp)_}

set lines {}
set failures 0
proc judge {name passed detail} {
  lappend ::lines "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# spare cells, tie cells and leaf buffers by cluster
set spares [dict create]
set ties [dict create]
set leaf_buffers [dict create]
set cluster_points [dict create]
set kinds [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster kind]} continue
  set master [[$inst getMaster] getName]
  set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  dict incr kinds $master
  if {[string match *clock_leaf $kind]} {
    dict set leaf_buffers [$inst getName] $inst
    continue
  }
  dict lappend cluster_points $cluster [middle [$inst getBBox]]
  if {[string match sg13g2_tie* $master]} {
    dict lappend ties $cluster $inst
  } else {
    dict lappend spares $cluster $inst
  }
}
if {[dict size $spares] == 0} {
  error "spare_report: no spare cells in $database"
}
set centres [dict create]
dict for {cluster points} $cluster_points {
  set count [llength $points]
  dict set centres $cluster [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# counts, share of the synthesized cells and area
set synthesized 0
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+sg13g2_\w+\s} $line]} {
    incr synthesized
  }
}
close $netlist
if {$synthesized == 0} {
  error "spare_report: no cells in $build/1_synth.v"
}
set spare_count [tcl::mathop::+ {*}[lmap {cluster cells} $spares {llength $cells}]]
set tie_count [tcl::mathop::+ {*}[lmap {cluster cells} $ties {llength $cells}]]
set core [$block getCoreArea]
set notch_area [expr {[microns [expr {[$core xMax] - round($notch_x * $dbu)}]] * [microns [expr {[$core yMax] - round($notch_y * $dbu)}]]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $notch_area}]
lappend lines "database $database"
lappend lines ""
lappend lines [format "%-24s %6s" master count]
foreach master [lsort [dict keys $kinds]] {
  lappend lines [format "%-24s %6d" $master [dict get $kinds $master]]
}
lappend lines ""
lappend lines [format "clusters %d, spare cells %d (%.2f%% of %d synthesized cells), tie cells %d, leaf buffers %d" \
  [dict size $spares] $spare_count [expr {100.0 * $spare_count / $synthesized}] $synthesized $tie_count [dict size $leaf_buffers]]
lappend lines [format "area %.0f um2, %.2f points of utilization of the %.0f um2 L" $area [expr {100.0 * $area / $core_area}] $core_area]
lappend lines ""

# every cluster of the mix of the first
set mix [lsort [lmap inst [lindex [dict values $spares] 0] {[$inst getMaster] getName}]]
set odd {}
dict for {cluster cells} $spares {
  if {[lsort [lmap inst $cells {[$inst getMaster] getName}]] ne $mix} {
    lappend odd $cluster
  }
}
judge spare_mix [expr {[llength $odd] == 0}] "[dict size $spares] clusters of [llength $mix] cells, clusters with another mix: $odd"

# register reach
set worst 0.0
set worst_register ""
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
  incr registers
  set point [middle [$inst getBBox]]
  set nearest 1e9
  dict for {cluster centre} $centres {
    set nearest [expr {min($nearest, [distance $point $centre])}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}
judge spare_reach [expr {$registers > 0 && $worst <= $reach}] \
  [format "%d registers, the farthest %.1f um from a cluster (%s), limit %.0f um" $registers $worst $worst_register $reach]

# inputs tied in their own cluster, outputs open, flops clocked low and off the chains
set untied {}
set loaded {}
set clocked {}
set chained {}
set flops 0
dict for {cluster cells} $spares {
  foreach inst $cells {
    set flop [expr {[[$inst getMaster] isSequential]}]
    incr flops $flop
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set tie [expr {$net eq "NULL" ? "" : [driver $net]}]
        if {$tie eq "" || ![regexp "^spare_${cluster}_tie_" [$tie getName]] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
          lappend untied "[$inst getName]/$pin"
        } elseif {$flop && $pin in {CLK SCE} && [[$tie getMaster] getName] ne "sg13g2_tielo"} {
          lappend clocked "[$inst getName]/$pin"
        }
        if {$flop && $pin eq "SCD" && ($tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]])} {
          lappend chained "[$inst getName]/$pin"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads $net]]} {
        lappend loaded "[$inst getName]/$pin"
        if {$flop} {
          lappend chained "[$inst getName]/$pin"
        }
      }
    }
  }
}
judge spare_ties [expr {[llength $untied] == 0}] "inputs not on a tie cell of their own cluster: [llength $untied] [lrange $untied 0 4]"
judge spare_outputs [expr {[llength $loaded] == 0}] "outputs with a load: [llength $loaded] [lrange $loaded 0 4]"
judge spare_flop_clocks [expr {$flops > 0 && [llength $clocked] == 0}] \
  "$flops flops, clock or scan enable not tied low: [llength $clocked] [lrange $clocked 0 4]"
judge spare_flop_scan [expr {$flops > 0 && [llength $chained] == 0}] "flops on a scan path: [llength $chained] [lrange $chained 0 4]"

# leaf and subtree nets of each clock, walked from its port
proc clock_nets {port} {
  global tree_cells block
  set pending [list [[$block findBTerm $port] getNet]]
  set leaves {}
  set nets [dict create]
  set registers {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    set sinks 0
    set macro 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set macro 1
      } elseif {[regexp $tree_cells [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr sinks
        lappend registers $inst
      }
    }
    if {$sinks && !$macro} {
      lappend leaves $net
    }
  }
  return [list $leaves $nets $registers]
}

proc net_distance {net point} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [middle [$iterm getBBox]] $point])}]
  }
  return $best
}

lassign [clock_nets clk] core_leaves core_nets
lassign [clock_nets cfg_clk] config_leaves config_nets config_registers
if {[llength $core_leaves] == 0 || [llength $config_leaves] == 0} {
  error "spare_report: no clock tree in $database"
}
set config_points [lmap inst $config_registers {middle [$inst getBBox]}]

lappend lines ""
lappend lines [format "%-8s %-8s %-40s %9s %6s" cluster clock "leaf net or leaf buffer" distance sinks]
set missing {}
set room 0
set buffered 0
dict for {cluster centre} $centres {
  set clocks [list core_clk clock_leaf $core_leaves $core_nets]
  foreach point $config_points {
    if {[distance $point $centre] <= $reach} {
      lappend clocks cfg_clk config_clock_leaf $config_leaves $config_nets
      break
    }
  }
  foreach {clock suffix leaves nets} $clocks {
    set best ""
    set best_distance 1e9
    foreach net $leaves {
      if {[llength [loads $net]] > $clock_fanout - 1} continue
      set near [net_distance $net $centre]
      if {$near < $best_distance} {
        set best $net
        set best_distance $near
      }
    }
    set buffer [$block findInst spare_${cluster}_$suffix]
    if {$best ne "" && $best_distance <= $leaf_reach} {
      incr room
      lappend lines [format "%-8s %-8s %-40s %9.1f %6d" $cluster $clock [$best getName] $best_distance [llength [loads $best]]]
    } elseif {$buffer ne "NULL"} {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      set sinks [expr {$output eq "NULL" ? 0 : [llength [loads $output]]}]
      set near [distance [middle [$buffer getBBox]] $centre]
      lappend lines [format "%-8s %-8s %-40s %9.1f %6d" $cluster $clock "[$buffer getName] on [expr {$input eq "NULL" ? "nothing" : [$input getName]}]" $near $sinks]
      if {$input eq "NULL" || ![dict exists $nets [$input getName]] || [llength [loads $input]] > $clock_fanout
          || $sinks > $clock_fanout - 1 || $near > $leaf_reach} {
        lappend missing "$cluster $clock"
      } else {
        incr buffered
      }
    } else {
      lappend lines [format "%-8s %-8s %-40s %9s %6s" $cluster $clock none - -]
      lappend missing "$cluster $clock"
    }
  }
}
judge spare_clock_leaves [expr {[llength $missing] == 0}] \
  "$room leaves with room and $buffered leaf buffers, clusters without: [llength $missing] [lrange $missing 0 4]"

lappend lines ""
lappend lines "spare_report: $failures failed"
set output [open $report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
if {$failures} {
  exit 1
}
