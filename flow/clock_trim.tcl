# Clock trim on the routed database's extracted parasitics, in rounds.
#
# The tree stage balances on placement estimates and the global-route stage again on its
# own parasitics, and the branches and SRAM advances still move once routed and extracted.
# Each round here measures every branch's mean register latency at the slow corner and
# each lane's SRAM advance at both corners on the extracted parasitics, and changes only
# the masters of balancing, trim and SRAM buffer cells: a branch further than the
# tolerance from the target takes the one swap that brings it nearest, and a lane within
# the guard of a window edge takes the trim and buffer that leave it furthest inside.
# Swapped cells are legalized alone, their nets are routed incrementally, and the
# Makefile extracts the result and runs the next round until one changes nothing.

source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/eco_route.tcl
source flow/clock_regions.tcl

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
set advance_guard 0.03

read_db $trim_in.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use
read_corner_spefs $trim_in.spef

# masters before the round
set masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clock_bal_|clock_free_|sram_clock_lane)} [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# branches: the target is the latest branch, and each other one swaps at most one cell
find_branches
set latencies [lmap branch $branches {branch_slow_latency $branch}]
set target [tcl::mathfunc::max {*}$latencies]
set lines {}
lappend lines [format "clock trim: round %s, %d branches from %.3f to %.3f ns at the slow corner" $round \
  [llength $branches] [tcl::mathfunc::min {*}$latencies] $target]
foreach branch $branches latency $latencies {
  set error [expr {$latency - $target}]
  if {abs($error) <= $branch_tolerance} continue
  set best {}
  set best_error [expr {abs($error) - 0.01}]
  foreach name [dict get $branch chain] {
    set old [dict get $balance_delays [[[$block findInst $name] getMaster] getName]]
    foreach {master delay} $balance_delays {
      set after [expr {abs($error + $delay - $old)}]
      if {$after < $best_error} {
        set best_error $after
        set best [list $name $master]
      }
    }
  }
  if {[llength $best]} {
    replace_cell {*}$best
    lappend lines [format "clock trim: %s %.3f ns off, %s to %s" [dict get $branch key] $error {*}$best]
  }
}

# lanes whose advance lies within the guard of an edge choose their trim and buffer again
set lanes [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^sram_clock_lane(\d+)_buffer$} [$inst getName] -> lane] ? $lane : [continue]}
}]]
set balance_parasitics ""
foreach lane $lanes {
  set registers [lane_register_pins $lane]
  set slow_latency [branch_latency $registers slow]
  set fast_latency [branch_latency $registers fast]
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins sram_clock_lane${lane}_buffer/X]] -filter "direction == input"]
  set slow 1e9
  set fast 1e9
  foreach pin $pins {
    set slow [expr {min($slow, $slow_latency - [corner_late_arrival $pin slow])}]
    set fast [expr {min($fast, $fast_latency - [corner_late_arrival $pin fast])}]
  }
  set room [advance_room $slow $fast]
  lappend lines [format "clock trim: lane %s advance %.3f ns slow and %.3f ns fast, %.3f ns inside the windows" $lane $slow $fast $room]
  if {$room < $advance_guard} {
    choose_sram_clocks [list $lane] $sram_trims $sram_buffers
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
