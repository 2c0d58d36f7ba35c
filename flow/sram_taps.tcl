# SRAM clock taps chosen again on the routed database's extracted parasitics.
#
# The tree stage chooses each lane's SRAM clock tap on placement estimates, and on run 20
# the advance moved by up to 0.22 ns from them once routed and extracted: lane 1 read
# 0.325 ns at the fast corner, under its 0.35 ns floor. Here each lane's advance is
# measured on the extracted parasitics at both corners. A lane whose advance lies outside
# its windows, or nearer than the guard to an edge, takes its tap buffer's input from
# another net of the ungated tree. Each candidate's advance is the extracted figure plus
# the change that placement estimates give for the move (the estimate with the candidate
# less the estimate with the tap as routed), because the estimate misreads long clock
# wires by up to 0.22 ns, and a difference of two estimates cancels most of that. Every
# lane's advance is predicted for each candidate, since a tap's load slows the nets below
# it, and the candidate that brings the worst lane nearest the middle of its windows is
# kept, if that is nearer than with the taps as routed and every lane's SRAM paths keep
# their margins.
#
# The moved input's old and new nets are routed again incrementally, as in the ECO stage,
# and the database is written for a new extraction, so that the ECO stage's hold repair
# times the new tap on extracted wires. The estimated capacitance of each net that gained
# a load is written beside it, as the bound of the net growth check.

source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

# windows of the clock report (specification, Clocking): the planned advance within
# 0.15 ns at the slow corner, 0.35 to 0.65 ns at the fast one
set advance_middle(slow) $sram_clock_advance
set advance_middle(fast) 0.5
set advance_half_width 0.15
# a lane is left alone when its advance lies this far inside both windows, since the ECO
# stage moves it by a few picoseconds at most (run 20: 1 ps)
set advance_guard 0.03
# candidates measured with estimates, out of those ranked on extracted arrivals
set tap_candidates 8
# slack that the lane's SRAM paths keep after the move: setup into the SRAM inputs loses
# the added advance, and hold from the SRAM outputs loses it too
set tap_setup_margin 0.1
set tap_hold_margin 0.05

set taps_report $build/reports/5_2_sram_taps.txt
set taps_expected $build/reports/5_2_sram_taps_expected.txt
set taps_rerouted $build/reports/5_2_sram_taps_rerouted.txt

read_db $build/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimate_rc
read_corner_spefs $build/5_route.spef

# late rising arrival at a pin in one corner; report_arrival is the only command that
# takes a corner, and it prints early:late
proc late_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "sram taps: no rising arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# each lane's registers, tap buffer and SRAM clock pins
set lane_registers [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $pin] -> lane]} {
    dict lappend lane_registers $lane $pin
  }
}
if {[dict size $lane_registers] == 0} {
  error "sram taps: no lane registers"
}
set lane_buffers [dict create]
set lane_sram_pins [dict create]
set lane_srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "sram taps: no lane index in [$inst getName]"
  }
  dict lappend lane_srams $lane $inst
  foreach name {A_CLK B_CLK} {
    set driver [[[$inst findITerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "sram taps: [$inst getName]/$name has no driver"
    }
    set buffer [$driver getInst]
    if {[dict exists $lane_buffers $lane] && [dict get $lane_buffers $lane] ne $buffer} {
      error "sram taps: lane $lane's SRAMs hang on more than one tap buffer"
    }
    dict set lane_buffers $lane $buffer
    dict lappend lane_sram_pins $lane [get_pins "[$inst getName]/$name"]
  }
}
if {[dict size $lane_buffers] == 0} {
  error "sram taps: no SRAM clock taps"
}

# the advance of a lane at both corners: the lane's mean register latency less the SRAM
# pin's arrival, for the pin furthest from the middle
proc lane_advance {lane} {
  global lane_registers lane_sram_pins advance_middle advance_half_width
  set result [dict create error 0.0]
  foreach corner {slow fast} {
    set registers [mean [lmap pin [dict get $lane_registers $lane] {late_arrival $pin $corner}]]
    set worst {}
    foreach pin [dict get $lane_sram_pins $lane] {
      set advance [expr {$registers - [late_arrival $pin $corner]}]
      if {$worst eq "" || abs($advance - $advance_middle($corner)) > abs($worst - $advance_middle($corner))} {
        set worst $advance
      }
    }
    dict set result $corner $worst
    dict set result error [expr {max([dict get $result error], abs($worst - $advance_middle($corner)) / $advance_half_width)}]
  }
  return $result
}

# worst setup slack into the lane's SRAM inputs and worst hold slack of the paths that
# start at its SRAMs, in the func mode
proc lane_sram_slack {lane} {
  global lane_srams
  set setup 1e9
  set hold 1e9
  foreach inst [dict get $lane_srams $lane] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        set setup [expr {min($setup, $slack)}]
      }
    }
    foreach path [find_timing_paths -from [get_cells [$inst getName]] -path_delay min -group_path_count 1] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  if {$setup == 1e9 || $hold == 1e9} {
    error "sram taps: lane $lane's SRAM paths are untimed"
  }
  return [list $setup $hold]
}

# nets of the ungated core clock tree, from the clock port down through clock buffers,
# with the extracted arrival at the driver's output at both corners; the tap buffers' own
# nets are left out
set tap_buffer_names [lmap buffer [dict values $lane_buffers] {$buffer getName}]
proc tree_nets {} {
  global block clock_buffers tap_buffer_names
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} continue
      if {[$inst getName] in $tap_buffer_names || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set output [[$inst findITerm X] getNet]
      set pin [get_pins "[$inst getName]/X"]
      lappend found [list $output $inst [late_arrival $pin slow] [late_arrival $pin fast]]
      lappend pending $output
    }
  }
  return $found
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# estimated total capacitance of a net at the nominal corner, from the slow corner's
proc estimated_capacitance {net} {
  global corner_cap_scale
  utl::redirectStringBegin
  report_net -digits 5 -corner slow [$net getName]
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)-([0-9.eE+-]+)} $text -> low high]} {
    error "sram taps: no total capacitance for net [$net getName]"
  }
  return [expr {max($low, $high) / $corner_cap_scale(slow)}]
}

# every lane's advance, and its error: the worst lane's distance from the middle
proc all_advances {} {
  global lane_buffers
  set result [dict create error 0.0]
  foreach lane [dict keys $lane_buffers] {
    set advance [lane_advance $lane]
    dict set result $lane $advance
    dict set result error [expr {max([dict get $result error], [dict get $advance error])}]
  }
  return $result
}

# extracted advances plus the change that the estimates give from the tap as routed
proc predicted_advances {routed base estimated} {
  global lane_buffers advance_middle advance_half_width
  set result [dict create error 0.0]
  foreach lane [dict keys $lane_buffers] {
    set error 0.0
    foreach corner {slow fast} {
      set advance [expr {[dict get $routed $lane $corner] + [dict get $estimated $lane $corner] - [dict get $base $lane $corner]}]
      dict set result $lane $corner $advance
      set error [expr {max($error, abs($advance - $advance_middle($corner)) / $advance_half_width)}]
    }
    dict set result $lane error $error
    dict set result error [expr {max([dict get $result error], $error)}]
  }
  return $result
}

proc format_advances {advances} {
  global lane_buffers
  return [join [lmap lane [dict keys $lane_buffers] {
    format "lane %s %.3f/%.3f" $lane [dict get $advances $lane slow] [dict get $advances $lane fast]
  }] ", "]
}

set lines {}
set moves {}
set routed [all_advances]
set trim {}
dict for {lane buffer} $lane_buffers {
  set current [[$buffer findITerm A] getNet]
  set advance [dict get $routed $lane]
  lappend lines [format "lane %s: tap %s from %s, extracted advance %.3f ns slow, %.3f ns fast, %.2f half widths from the middle" \
    $lane [$buffer getName] [$current getName] [dict get $advance slow] [dict get $advance fast] [dict get $advance error]]
  if {[dict get $advance error] > 1.0 - $advance_guard / $advance_half_width} {
    lappend trim $lane
  }
}
if {[llength $trim] == 0} {
  lappend lines "every lane lies inside both windows by more than the guard: taps kept"
}

if {[llength $trim]} {
  set slack [dict create]
  foreach lane [dict keys $lane_buffers] {
    dict set slack $lane [lane_sram_slack $lane]
    lappend lines [format "lane %s: SRAM setup slack %.3f ns, hold slack from the SRAMs %.3f ns" $lane {*}[dict get $slack $lane]]
  }
  set trees [tree_nets]
  estimate_parasitics -placement
  set base [all_advances]
  # the state that the accepted moves give, as predicted
  set state $routed
  # the worst lane first
  set order [lsort -real -decreasing -index 0 [lmap lane $trim {list [dict get $routed $lane error] $lane}]]
  foreach lane [lmap item $order {lindex $item 1}] {
    set buffer [dict get $lane_buffers $lane]
    set input [$buffer findITerm A]
    set current [$input getNet]
    # rank the tree's nets on extracted arrivals, as if the wire to the tap stayed the same
    set now [lsearch -inline -index 0 $trees $current]
    if {$now eq ""} {
      error "sram taps: lane $lane's tap net [$current getName] is not on the ungated tree"
    }
    lassign $now - - now_slow now_fast
    lassign [$buffer getLocation] x y
    set ranked {}
    foreach candidate $trees {
      lassign $candidate net inst slow fast
      if {$net eq $current || [llength [net_loads $net]] >= $clock_fanout} continue
      set advance_slow [expr {[dict get $state $lane slow] - ($slow - $now_slow)}]
      set advance_fast [expr {[dict get $state $lane fast] - ($fast - $now_fast)}]
      set error [expr {max(abs($advance_slow - $advance_middle(slow)), abs($advance_fast - $advance_middle(fast))) / $advance_half_width}]
      lassign [$inst getLocation] net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double([$block getDbUnitsPerMicron])}]
      # a far tap's wire adds delay that this ranking leaves out: 0.2 half widths a millimetre
      lappend ranked [list [expr {$error + $distance * 0.0002}] $net $distance]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_candidates - 1}]]
    if {[llength $ranked] == 0} {
      error "sram taps: no candidate tap for lane $lane"
    }

    # each candidate measured with placement estimates, every lane's advance with it
    set best {}
    set best_error [dict get $state error]
    foreach item $ranked {
      lassign $item rank net distance
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set predicted [predicted_advances $routed $base [all_advances]]
      $input disconnect
      $input connect $current
      set note ""
      foreach other [dict keys $lane_buffers] {
        lassign [dict get $slack $other] setup hold
        set gain [expr {max([dict get $predicted $other slow] - [dict get $routed $other slow], \
          [dict get $predicted $other fast] - [dict get $routed $other fast], 0.0)}]
        if {$setup - $gain < $tap_setup_margin || $hold - $gain < $tap_hold_margin} {
          set note ", lane $other's SRAM slack too small"
        }
      }
      if {$note eq "" && [dict get $predicted error] < $best_error} {
        set best_error [dict get $predicted error]
        set best [list $net $predicted]
      }
      lappend lines [format "lane %s: candidate %s, %.0f um away: %s; %.2f half widths%s" \
        $lane [$net getName] $distance [format_advances $predicted] [dict get $predicted error] $note]
    }
    if {$best eq ""} {
      lappend lines "lane $lane: no candidate brings the worst lane nearer the middle, tap kept"
      continue
    }
    lassign $best net predicted
    $input disconnect
    $input connect $net
    set state $predicted
    lappend lines [format "lane %s: tap moved from %s to %s, predicted %s" $lane [$current getName] [$net getName] \
      [format_advances $predicted]]
    lappend moves [list $lane $input [$current getName] [$net getName]]
  }
  # the inputs go back to the taps as routed until the incremental route is open
  foreach move $moves {
    lassign $move lane input old_name new_name
    $input disconnect
    $input connect [$block findNet $old_name]
  }
}

# the moves, with the old and the new net routed again inside the incremental route
# (see the ECO stage: a net is made again under its name so that the router takes it)
source flow/eco_route.tcl
set expected {}
if {[llength $moves]} {
  open_incremental_route
  foreach move $moves {
    lassign $move lane input old_name new_name
    $input disconnect
    $input connect [$block findNet $new_name]
    remake_net $block [$block findNet $old_name]
    remake_net $block [$block findNet $new_name]
  }
  estimate_parasitics -placement
  foreach move $moves {
    set new_name [lindex $move 3]
    lappend expected [format "%s %.6f" $new_name [estimated_capacitance [$block findNet $new_name]]]
  }
  close_incremental_route $build/reports/5_2_sram_taps_drc.rpt
  check_antennas -report_file $build/reports/5_2_sram_taps_antennas.rpt
}
lappend lines "sram taps: [llength $moves] taps moved"

set output [open $taps_report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
set output [open $taps_expected w]
puts -nonewline $output [join $expected "\n"]
close $output
set output [open $taps_rerouted w]
puts -nonewline $output [join [concat {*}[lmap move $moves {lrange $move 2 3}]] "\n"]
close $output

write_db $build/5_2_taps.odb
