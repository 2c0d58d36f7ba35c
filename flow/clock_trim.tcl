# Clock trim on the routed database's extracted parasitics, in rounds.
#
# The tree stage balances on placement estimates and the global-route stage again on its
# own parasitics, and the branches and SRAM advances still move once routed and extracted.
# Each round here measures every branch's mean register latency at the slow corner and
# each lane's SRAM advance at both corners on the extracted parasitics, predicts the
# change that its swaps make from estimates of the swapped cells' nets, and changes only
# the masters of balancing, trim and SRAM buffer cells: a branch further than the
# tolerance from the target takes the one swap that brings it nearest, and a lane within
# the guard of a window edge takes the trim and buffer that leave it furthest inside. The
# branches' target is their median latency weighted by their registers, or the latest
# figure that some branch can reach by two swaps down, whichever is later.
# Swapped cells are legalized alone, their nets are routed incrementally, and the
# Makefile extracts the result and runs the next round until one changes nothing.

source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/eco_route.tcl
source flow/clock_regions.tcl
source flow/decap.tcl

foreach name {TAPS_IN TAPS_OUT TAPS_ROUND} {
  if {![info exists ::env($name)]} {
    error "clock trim: $name is not set"
  }
}
set trim_in $::env(TAPS_IN)
set trim_out $::env(TAPS_OUT)
set round $::env(TAPS_ROUND)
set trim_report $build/reports/5_2_clock_trim_$round.txt
set trim_expected $build/reports/5_2_clock_trim_expected_$round.txt
set trim_rerouted $build/reports/5_2_clock_trim_rerouted_$round.txt
# a branch this far from the target is trimmed, and a lane this close to a window edge
set branch_tolerance 0.04
set advance_guard 0.05
set decap_removed 0

read_db $trim_in.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use
# the estimator is set up before the extraction is read: refresh_cell_nets estimates single
# nets, which crashes in a session that never estimated (computeAverageCutResistance)
estimate_parasitics -placement
read_corner_spefs $trim_in.spef

set lanes_all [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^sram_clock_lane(\d+)_buffer$} [$inst getName] -> lane] ? $lane : [continue]}
}]]

# masters before the round
set masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clock_bal_|clock_free_|sram_clock_lane)} [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Branches: each one swaps one cell, or two where one will not do, towards a target that is the branches'
# median latency weighted by their registers, raised where a branch could not come down
# to it by two swaps. The latest branch is not the target here: after routing it is a
# small branch, and all others would take delay to meet it (run 29: 104 of 112 branches
# moved up, by up to 0.37 ns).
find_branches
set latencies [lmap branch $branches {branch_slow_latency $branch}]
set least_delay [tcl::mathfunc::min {*}[dict values $balance_delays]]
set weighted {}
set total 0
set floor -1e9
foreach branch $branches latency $latencies {
  set count [llength [dict get $branch pins]]
  lappend weighted [list $latency $count]
  incr total $count
  set reductions [lsort -real -decreasing [lmap name [dict get $branch chain] {
    expr {[dict get $balance_delays [[[$block findInst $name] getMaster] getName]] - $least_delay}
  }]]
  set reduction [tcl::mathop::+ 0.0 {*}[lrange $reductions 0 1]]
  set floor [expr {max($floor, $latency - $reduction)}]
}
set sum 0
foreach item [lsort -real -index 0 $weighted] {
  lassign $item median count
  incr sum $count
  if {2 * $sum >= $total} break
}
set target [expr {max($median, $floor)}]
set lines {}
lappend lines [format "clock trim: round %s, %d branches from %.3f to %.3f ns at the slow corner, weighted median %.3f, lowest reachable %.3f, target %.3f" \
  $round [llength $branches] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $median $floor $target]

# A cell may change only where the new master fits in place and the cell stands clear of
# the top level. A wider master pushed by legalization moved cells up to 58 um and gave
# 591 violations to the incremental route in run 30, and in the second rounds of runs 29
# and 30 the detailed router tore up a top-level net beside a changed cell and could not
# join it again (DRT-0206 on clock_top_net_1 and clock_top_net_2).
set trim_in_place 1
set top_clearance 25
set movable [dict create]
foreach name [dict keys $masters] {
  set inst [$block findInst $name]
  if {[clear_of_top_level $inst $top_clearance]} {
    dict set movable $name 1
  }
}

# Each candidate swap is timed with the changed cell's nets estimated again, as a change
# from the same nets' estimate before any swap, added to the extracted figure.
set lane_latency [lane_latencies $lanes_all]
set candidates {}
foreach branch $branches latency $latencies {
  if {abs($latency - $target) > $branch_tolerance} {
    foreach name [dict get $branch chain] {
      if {[dict exists $movable $name]} {
        lappend candidates $name
      }
    }
  }
}
refresh_cell_nets $candidates
# new parasitics alone do not make timing compute the delays again; a change of master does
sta::delays_invalid
set lanes_before [lane_latencies $lanes_all]
set swaps 0
foreach branch $branches latency $latencies {
  set error [expr {$latency - $target}]
  if {abs($error) <= $branch_tolerance} continue
  set base [branch_slow_latency $branch]
  # a swap must bring the branch within the tolerance or take 30 ps off its error: in
  # run 30 a branch 0.186 ns early took a swap predicted to leave it 0.174 ns late
  set best {}
  set best_error [expr {max($branch_tolerance, abs($error) - 0.03)}]
  foreach name [dict get $branch chain] {
    if {![dict exists $movable $name]} continue
    set old [[[$block findInst $name] getMaster] getName]
    foreach master [dict keys $balance_delays] {
      if {$master eq $old || ![fits_in_place [$block findInst $name] $master]} continue
      replace_cell $name $master
      refresh_cell_nets [list $name]
      set predicted [expr {$latency + [branch_slow_latency $branch] - $base}]
      if {abs($predicted - $target) < $best_error} {
        set best_error [expr {abs($predicted - $target)}]
        set best [list $name $master $predicted]
      }
      replace_cell $name $old
      refresh_cell_nets [list $name]
    }
  }
  # the steps of one swap are coarse (about 0.09, 0.17 and 0.31 ns), so where none will
  # do, two cells of the chain change together
  if {[llength $best] == 0} {
    set chain [lmap name [dict get $branch chain] {expr {[dict exists $movable $name] ? $name : [continue]}}]
    foreach first $chain {
      set first_old [[[$block findInst $first] getMaster] getName]
      foreach second [lrange $chain [expr {[lsearch $chain $first] + 1}] end] {
        set second_old [[[$block findInst $second] getMaster] getName]
        foreach first_master [dict keys $balance_delays] {
          if {$first_master eq $first_old || ![fits_in_place [$block findInst $first] $first_master]} continue
          foreach second_master [dict keys $balance_delays] {
            if {$second_master eq $second_old || ![fits_in_place [$block findInst $second] $second_master]} continue
            replace_cell $first $first_master
            replace_cell $second $second_master
            refresh_cell_nets [list $first $second]
            set predicted [expr {$latency + [branch_slow_latency $branch] - $base}]
            if {abs($predicted - $target) < $best_error} {
              set best_error [expr {abs($predicted - $target)}]
              set best [list $first $first_master $predicted $second $second_master]
            }
            replace_cell $first $first_old
            replace_cell $second $second_old
            refresh_cell_nets [list $first $second]
          }
        }
      }
    }
  }
  if {[llength $best]} {
    lassign $best name master predicted second second_master
    if {![swap_in_place $name $master]} continue
    set text "$name to $master"
    if {$second ne "" && [swap_in_place $second $second_master]} {
      refresh_cell_nets [list $second]
      append text " and $second to $second_master"
      incr swaps
    }
    refresh_cell_nets [list $name]
    incr swaps
    lappend lines [format "clock trim: %s %+.3f ns off, %s, predicted %+.3f ns" [dict get $branch key] $error $text [expr {$predicted - $target}]]
  } else {
    lappend lines [format "clock trim: %s %+.3f ns off, no swap brings it nearer" [dict get $branch key] $error]
  }
}

# The lanes' register latencies after the swaps: the extracted figure, plus the change
# that the estimates of the swapped cells' nets give.
if {$swaps} {
  set lanes_after [lane_latencies $lanes_all]
  foreach lane $lanes_all {
    dict set lane_latency $lane [lmap measured [dict get $lane_latency $lane] then [dict get $lanes_before $lane] now [dict get $lanes_after $lane] {
      expr {$measured + $now - $then}
    }]
  }
}

# lanes whose advance lies within the guard of an edge choose their trims and buffer again
set balance_parasitics ""
foreach lane $lanes_all {
  lassign [sram_advance $lane [dict get $lane_latency $lane]] slow fast
  set room [advance_room $slow $fast]
  lappend lines [format "clock trim: lane %s advance %.3f ns slow and %.3f ns fast, %.3f ns inside the windows, registers at %.3f and %.3f ns" \
    $lane $slow $fast $room {*}[dict get $lane_latency $lane]]
  set fixed [lmap kind {trim delay buffer} {
    expr {[dict exists $movable sram_clock_lane${lane}_$kind] ? [continue] : "sram_clock_lane${lane}_$kind"}
  }]
  if {$room < $advance_guard && [llength $fixed]} {
    lappend lines "clock trim: lane $lane keeps its cells, since [join $fixed {, }] stand within $top_clearance um of the top level"
  } elseif {$room < $advance_guard} {
    lassign [choose_sram_clocks [list $lane] $sram_trims $sram_buffers $lane_latency] - slow fast
    lappend lines [format "clock trim: lane %s %s, %s and %s, predicted advance %.3f ns slow and %.3f ns fast, %.3f ns inside the windows" $lane \
      {*}[lmap kind {trim delay buffer} {[[$block findInst sram_clock_lane${lane}_$kind] getMaster] getName}] \
      $slow $fast [advance_room $slow $fast]]
  }
}

set changed {}
dict for {name master} $masters {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    lappend changed $name
  }
}
set rerouted {}
if {[llength $changed]} {
  remove_fillers
  release_top_level_rule
  open_incremental_route
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
      }
    }
  }
  close_incremental_route $build/reports/5_2_clock_trim_drc_$round.rpt
  check_antennas -report_file $build/reports/5_2_clock_trim_antennas_$round.rpt
  filler_placement $fill_cells
  global_connect
}
lappend lines "decap removed: $decap_removed"
lappend lines "clock trim: round $round, [llength $changed] moves"

set output [open $trim_report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
close [open $trim_expected w]
set output [open $trim_rerouted w]
puts -nonewline $output [join [lsort -unique $rerouted] "\n"]
close $output

write_db $trim_out.odb
