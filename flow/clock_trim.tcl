# Clock trim on the routed database's extracted parasitics, in rounds.
#
# The tree stage balances on placement estimates and the global-route stage again on its
# own parasitics, and the branches and SRAM advances still move once routed and extracted.
# Each round measures every register's arrival and each lane's SRAM advance at both
# corners on the extracted parasitics, and predicts the change that each candidate makes
# from estimates of the changed cells' nets. Branches that reach outside the round's window
# swap balancing cells or take one new cell at the head of their chain, and a lane within
# the guard of a window edge takes the trim and buffer that leave it furthest inside.
# Changed cells are legalized alone, their nets are routed incrementally, and the Makefile
# extracts the result and runs the next round until one changes nothing.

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
# a lane this close to an edge of its advance windows is trimmed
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

# Branches: the spread that sign-off judges is that of every register, so each round picks
# the window of the slow corner's spread bar less a margin that leaves out the fewest
# branches, and moves only the branches whose registers reach outside it. Trimming every
# branch towards the weighted median left run 34 at 0.427 ns: its latest branch (lane 1's
# pipeline, 772 registers behind one sg13g2_dlygate4sd3_1) had no single swap that came
# nearer the median, though a swap down to sg13g2_dlygate4sd2_1 and a new buffer above it
# would have closed the spread.
find_branches
set spread_window 0.35
set fast_spread_limit 0.22
set window_step 0.005

# Each branch's register arrivals at both corners. A candidate reads the latest arrival
# over the corners, the slow corner's, and the earliest, the fast corner's with the early
# derate, since one report_arrival a pin would take minutes for a large branch. The
# early figure's change is scaled to the late one by the branch's own ratio.
proc branch_arrivals {branch} {
  set slow {}
  set fast {}
  set early 0.0
  foreach pin [dict get $branch pins] {
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [corner_late_arrival $pin fast]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $slow]
  set fast_mean [expr {[tcl::mathop::+ {*}$fast] / $count}]
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / $count}] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $fast_mean [expr {$fast_mean * $count / $early}]]
}

proc branch_means {branch} {
  set slow 0.0
  set early 0.0
  foreach pin [dict get $branch pins] {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength [dict get $branch pins]]
  return [list [expr {$slow / $count}] [expr {$early / $count}]]
}

# how far a branch's slow arrivals reach outside the window
proc outside {low high window_low} {
  return [expr {max(0.0, $window_low - $low) + max(0.0, $high - $window_low - $::spread_window)}]
}

set arrivals [lmap branch $branches {branch_arrivals $branch}]
set slow_low [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 0}]]
set slow_high [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
set best_window {}
for {set window_low $slow_low} {$window_low + $spread_window <= $slow_high + $window_step} {set window_low [expr {$window_low + $window_step}]} {
  set count 0
  set distance 0.0
  foreach item $arrivals {
    set reach [outside [lindex $item 0] [lindex $item 1] $window_low]
    if {$reach > 0} {
      incr count
      set distance [expr {$distance + $reach}]
    }
  }
  if {[llength $best_window] == 0 || $count < [lindex $best_window 1] || ($count == [lindex $best_window 1] && $distance < [lindex $best_window 2])} {
    set best_window [list $window_low $count $distance]
  }
}
if {$slow_high - $slow_low <= $spread_window} {
  set best_window [list $slow_low 0 0.0]
}
lassign $best_window window_low
set lines {}
lappend lines [format "clock trim: round %s, %d branches, registers from %.3f to %.3f ns at the slow corner (spread %.3f), window %.3f to %.3f ns, %d branches outside" \
  $round [llength $branches] $slow_low $slow_high [expr {$slow_high - $slow_low}] $window_low [expr {$window_low + $spread_window}] [lindex $best_window 1]]

# Cells near the top level change master only where the new one fits without moving, since
# a wider master pushed by legalization moved cells up to 58 um and gave 591 violations to
# the incremental route in run 30. The rule of the top-level nets is released for the
# incremental route and given back in the ECO stage, which draws them again.
set trim_in_place 1
set top_clearance 25
foreach name [dict keys $masters] {
  if {![clear_of_top_level [$block findInst $name] $top_clearance]} {
    dict set near_top_level $name 1
  }
}

# A branch's changes: one or two swaps, a new cell at the head of its chain, or a new cell
# and one swap. Each is timed with the changed cells' nets estimated again, as a change
# from the same nets' estimate before any change, added to the extracted figure.
set lane_latency [lane_latencies $lanes_all]
set outside_branches {}
set candidates {}
set index 0
foreach branch $branches item $arrivals {
  if {[outside [lindex $item 0] [lindex $item 1] $window_low] > 0} {
    lappend outside_branches $index
    lappend candidates {*}[dict get $branch chain]
  }
  incr index
}
refresh_cell_nets $candidates
# new parasitics alone do not make timing compute the delays again; a change of master does
sta::delays_invalid
set lanes_before [lane_latencies $lanes_all]

proc try_change {index change} {
  global branches
  set made {}
  foreach step $change {
    lassign $step kind name master
    if {$kind eq "add"} {
      chain_add $index $master
      set name [lindex [dict get [lindex $branches $index] chain] 0]
      lappend made [list add $name [[[ord::get_db_block] findInst $name] getMaster]]
      refresh_cell_nets [list $name]
    } else {
      lappend made [list swap $name [[[[ord::get_db_block] findInst $name] getMaster] getName]]
      replace_cell $name $master
      refresh_cell_nets [list $name]
    }
  }
  return $made
}

proc undo_change {index made} {
  global branches
  foreach step [lreverse $made] {
    lassign $step kind name master
    if {$kind eq "add"} {
      set below [lindex [dict get [lindex $branches $index] chain] 1]
      chain_remove $index $name
      refresh_cell_nets [list $below]
    } else {
      replace_cell $name $master
      refresh_cell_nets [list $name]
    }
  }
}

set fast_low [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 3}]]
set fast_high [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 4}]]
set swaps 0
set added {}
foreach index $outside_branches {
  set branch [lindex $branches $index]
  lassign [lindex $arrivals $index] low high - fast_branch_low fast_branch_high - fast_ratio
  set reach [outside $low $high $window_low]
  lassign [branch_means $branch] base_slow base_fast
  set chain [dict get $branch chain]
  set masters_all [dict keys $balance_delays]
  set changes {}
  foreach name $chain {
    foreach master $masters_all {
      if {[fits_in_place [$block findInst $name] $master] && $master ne [[[$block findInst $name] getMaster] getName]} {
        lappend changes [list [list swap $name $master]]
      }
    }
  }
  set singles $changes
  foreach first $singles {
    foreach second $singles {
      set name_first [lindex $first 0 1]
      set name_second [lindex $second 0 1]
      if {[lsearch -exact $chain $name_first] < [lsearch -exact $chain $name_second]} {
        lappend changes [list {*}$first {*}$second]
      }
    }
  }
  foreach master $masters_all {
    lappend changes [list [list add - $master]]
    foreach single $singles {
      lappend changes [list [list add - $master] {*}$single]
    }
  }

  # fewest changes first, then the smallest move
  set best {}
  set best_key [list [expr {$reach - 0.01}] 0 0]
  foreach change $changes {
    set made [try_change $index $change]
    lassign [branch_means [lindex $branches $index]] slow fast
    undo_change $index $made
    set shift_slow [expr {$slow - $base_slow}]
    set shift_fast [expr {($fast - $base_fast) * $fast_ratio}]
    set new_fast_low [expr {min($fast_low, $fast_branch_low + $shift_fast)}]
    set new_fast_high [expr {max($fast_high, $fast_branch_high + $shift_fast)}]
    if {$new_fast_high - $new_fast_low > max($fast_spread_limit, $fast_high - $fast_low)} continue
    set key [list [outside [expr {$low + $shift_slow}] [expr {$high + $shift_slow}] $window_low] [llength $change] [expr {abs($shift_slow)}]]
    if {[lindex $key 0] < [lindex $best_key 0] - 1e-6 || ([lindex $key 0] <= [lindex $best_key 0] + 1e-6 && [lrange $key 1 2] < [lrange $best_key 1 2])} {
      if {[lindex $key 0] > [lindex $best_key 0] + 1e-6} continue
      set best_key $key
      set best [list $change $shift_slow $shift_fast]
    }
  }
  if {[llength $best] == 0} {
    lappend lines [format "clock trim: %s from %.3f to %.3f ns, %.3f ns outside, no change brings it nearer" [dict get $branch key] $low $high $reach]
    continue
  }

  # a new cell is made inside the incremental route, which takes only nets made or changed
  # while it is open
  lassign $best change shift_slow shift_fast
  set text {}
  foreach step $change {
    lassign $step kind name master
    if {$kind eq "add"} {
      lappend added [list $index $master]
      lappend text "a new $master above [lindex $chain 0]"
    } elseif {[swap_in_place $name $master]} {
      refresh_cell_nets [list $name]
      lappend text "$name to $master"
      incr swaps
    }
  }
  set fast_low [expr {min($fast_low, $fast_branch_low + $shift_fast)}]
  set fast_high [expr {max($fast_high, $fast_branch_high + $shift_fast)}]
  lappend lines [format "clock trim: %s from %.3f to %.3f ns, %.3f ns outside, %s, predicted %+.3f ns slow and %+.3f ns fast, %.3f ns outside" \
    [dict get $branch key] $low $high $reach [join $text " and "] $shift_slow $shift_fast [lindex $best_key 0]]
}

# the lanes' latencies take the new cells' change from the estimates too
set new_cells {}
foreach item $added {
  lassign $item index master
  lappend new_cells [lindex [try_change $index [list [list add - $master]]] 0 1]
  incr swaps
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
  if {$room < $advance_guard} {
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
lappend changed {*}$new_cells
set rerouted {}
if {[llength $changed]} {
  remove_fillers
  incr decap_removed [place_over_decap [lmap name $new_cells {$block findInst $name}]]
  release_top_level_rule
  open_incremental_route
  foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        remake_net $block $net
      }
    }
  }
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
  incr decap_removed [mend_antennas $build/reports/5_2_clock_trim_antennas_$round.rpt \
    $build/reports/5_2_clock_trim_drc_$round.rpt antenna_trim_${round}]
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
