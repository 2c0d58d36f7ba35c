# SRAM clock taps set again on the routed database's extracted parasitics, in rounds.
#
# The tree stage chooses each lane's SRAM clock tap on placement estimates, and on run 20
# the advance moved by up to 0.22 ns from them once routed and extracted: lane 1 read
# 0.325 ns at the fast corner, under its 0.35 ns floor. Here each lane's advance is
# measured on the extracted parasitics at both corners. A lane whose advance lies outside
# its windows, or nearer than the guard to an edge, tries two kinds of move: its tap
# buffer takes its input from another net of the ungated tree (for more advance or less),
# or one to three buffers go in front of the tap buffer, beside it (for less). Each
# candidate's advance for every lane is the extracted figure plus the change that
# placement estimates give for the move, since a tap's load slows the nets below it. The
# lane keeps the candidate that brings it nearest the middle of its windows, a new tap
# counted 0.3 half widths worse than buffers, if no other lane moves out of its guard or
# further than it was, and every lane's SRAM paths keep their margins.
#
# A new tap reroutes the old tap net, and its extracted wire can differ from the routed
# one far more than the estimate tells: on run 25, lane 1's move off delaynet_89 took
# 0.22 pF of detour off that net with the branch, and lane 2, also on it, gained 0.30 ns
# of advance where 0.02 ns was predicted. A buffer in front of the tap keeps the old net's
# path. So the stage runs in rounds (the Makefile's ECO recipe): each round's moves are
# routed incrementally and extracted, and the next round measures them again, until a
# round moves nothing or three rounds have run. The ECO stage's hold repair reads the last
# round's extraction. The estimated capacitance of each net that gained a tap is written
# beside the round's database, as the bound of the net growth check.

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

# one round: the database and SPEF that it reads, the database that it writes, its number
foreach name {TAPS_IN TAPS_OUT TAPS_ROUND} {
  if {![info exists ::env($name)]} {
    error "sram taps: $name is not set"
  }
}
set taps_in $::env(TAPS_IN)
set taps_out $::env(TAPS_OUT)
set round $::env(TAPS_ROUND)
set taps_report $build/reports/5_2_sram_taps_$round.txt
set taps_expected $build/reports/5_2_sram_taps_expected_$round.txt
set taps_rerouted $build/reports/5_2_sram_taps_rerouted_$round.txt
# buffers that a round may put in front of a tap, and their cell
set delay_buffers_most 3
set delay_buffer sg13g2_buf_4

read_db $taps_in.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_estimate_rc
set_dont_use $dont_use
read_corner_spefs $taps_in.spef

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

# a move, made for measuring and undone again: a new tap net for the tap buffer's input,
# or buffers in front of it; a move made for good also makes the old tap net again, so
# that the incremental route takes it
proc make_move {lane kind value final} {
  global block lane_buffers delay_buffer round
  set buffer [dict get $lane_buffers $lane]
  set input [$buffer findITerm A]
  set old [$input getNet]
  set made {}
  if {$kind eq "tap"} {
    $input disconnect
    $input connect [$block findNet $value]
  } else {
    $input disconnect
    set source $old
    lassign [$buffer getLocation] x y
    set master [[ord::get_db] findMaster $delay_buffer]
    for {set index 1} {$index <= $value} {incr index} {
      set name "sram_clock_lane${lane}_delay${round}_$index"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $source
      # the net's name differs from the cell's, since a Verilog module cannot hold both
      set source [odb::dbNet_create $block "${name}_net"]
      $source setSigType CLOCK
      [$inst findITerm X] connect $source
      lappend made $inst $source
    }
    $input connect $source
  }
  if {$final} {
    set old_name [$old getName]
    remake_net $block $old
    if {$kind eq "tap"} {
      remake_net $block [$block findNet $value]
    }
    return $old_name
  }
  return [list $old $made]
}

proc undo_move {lane undo} {
  global lane_buffers
  lassign $undo old made
  set input [[dict get $lane_buffers $lane] findITerm A]
  $input disconnect
  foreach {inst net} $made {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $input connect $old
}

set lines {}
set moves {}
set measured [all_advances]
set trim {}
dict for {lane buffer} $lane_buffers {
  set current [[$buffer findITerm A] getNet]
  set advance [dict get $measured $lane]
  lappend lines [format "round %s, lane %s: tap %s from %s, extracted advance %.3f ns slow, %.3f ns fast, %.2f half widths from the middle" \
    $round $lane [$buffer getName] [$current getName] [dict get $advance slow] [dict get $advance fast] [dict get $advance error]]
  if {[dict get $advance error] > 1.0 - $advance_guard / $advance_half_width} {
    lappend trim $lane
  }
}
if {[llength $trim] == 0} {
  lappend lines "every lane lies inside both windows by more than the guard"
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
  set state $measured
  # the worst lane first
  set order [lsort -real -decreasing -index 0 [lmap lane $trim {list [dict get $measured $lane error] $lane}]]
  foreach lane [lmap item $order {lindex $item 1}] {
    set buffer [dict get $lane_buffers $lane]
    set current [[$buffer findITerm A] getNet]
    # rank the tree's nets on extracted arrivals, as if the wire to the tap stayed the same
    set now [lsearch -inline -index 0 $trees $current]
    set candidates {}
    if {$now ne ""} {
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
        lappend ranked [list [expr {$error + $distance * 0.0002}] [$net getName] $distance]
      }
      foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_candidates - 1}]] {
        lassign $item rank name distance
        lappend candidates [list tap $name [format "%s, %.0f um away" $name $distance]]
      }
    } else {
      lappend lines "lane $lane: tap net [$current getName] is not on the ungated tree, only buffers are tried"
    }
    # buffers in front of the tap, where the advance is too large
    if {[dict get $state $lane slow] > $advance_middle(slow) || [dict get $state $lane fast] > $advance_middle(fast)} {
      for {set count 1} {$count <= $delay_buffers_most} {incr count} {
        lappend candidates [list delay $count "$count $delay_buffer in front of the tap"]
      }
    }

    # Each candidate measured with placement estimates, every lane's advance with it. The
    # lane keeps the candidate that brings its own advance nearest the middle, if no other
    # lane is then further from its middle than before or than the guard allows. A new tap
    # counts 0.3 half widths more than buffers in front of the tap, since it reroutes the
    # old tap net, whose extracted wire the estimate can miss (run 25: 0.30 ns on lane 2).
    set guard_error [expr {1.0 - $advance_guard / $advance_half_width}]
    set best {}
    set best_rank [dict get $state $lane error]
    foreach candidate $candidates {
      lassign $candidate kind value label
      set undo [make_move $lane $kind $value 0]
      estimate_parasitics -placement
      set predicted [predicted_advances $measured $base [all_advances]]
      undo_move $lane $undo
      set note ""
      foreach other [dict keys $lane_buffers] {
        lassign [dict get $slack $other] setup hold
        set gain [expr {max([dict get $predicted $other slow] - [dict get $measured $other slow], \
          [dict get $predicted $other fast] - [dict get $measured $other fast], 0.0)}]
        if {$setup - $gain < $tap_setup_margin || $hold - $gain < $tap_hold_margin} {
          set note ", lane $other's SRAM slack too small"
        }
      }
      foreach other [dict keys $lane_buffers] {
        if {$other eq $lane} continue
        if {[dict get $predicted $other error] > max([dict get $state $other error], $guard_error)} {
          set note ", lane $other moves out"
        }
      }
      set own [dict get $predicted $lane error]
      set rank [expr {$own + ($kind eq "tap" ? 0.3 : 0.0)}]
      if {$note eq "" && $own < [dict get $state $lane error] && $rank < $best_rank} {
        set best_rank $rank
        set best [list $kind $value $label $predicted]
      }
      lappend lines [format "lane %s: candidate %s: %s; lane %s %.2f half widths%s" \
        $lane $label [format_advances $predicted] $lane $own $note]
    }
    if {$best eq ""} {
      lappend lines "lane $lane: no candidate brings the lane nearer the middle"
      continue
    }
    lassign $best kind value label predicted
    # kept for the next lane's candidates, and undone before the route opens
    set undo [make_move $lane $kind $value 0]
    set state $predicted
    lappend lines [format "lane %s: move %s, predicted %s" $lane $label [format_advances $predicted]]
    lappend moves [list $lane $kind $value $undo]
  }
  foreach move [lreverse $moves] {
    lassign $move lane kind value undo
    undo_move $lane $undo
  }
}

# the moves, with the old tap nets (and the new ones) routed again inside the incremental
# route, and new buffers legalized with every other cell locked (see the ECO stage)
source flow/eco_route.tcl
set expected {}
set rerouted {}
if {[llength $moves]} {
  remove_fillers
  open_incremental_route
  foreach move $moves {
    lassign $move lane kind value
    lappend rerouted [make_move $lane $kind $value 1]
    if {$kind eq "tap"} {
      lappend rerouted $value
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match "sram_clock_lane*_delay${round}_*" [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # the buffers' nets, whose pins moved in legalization
  foreach inst [$block getInsts] {
    if {![string match "sram_clock_lane*_delay${round}_*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move lane kind value
    if {$kind eq "tap"} {
      lappend expected [format "%s %.6f" $value [estimated_capacitance [$block findNet $value]]]
    }
  }
  close_incremental_route $build/reports/5_2_sram_taps_drc_$round.rpt
  check_antennas -report_file $build/reports/5_2_sram_taps_antennas_$round.rpt
  filler_placement $fill_cells
  global_connect
}
lappend lines "sram taps: round $round, [llength $moves] moves"

set output [open $taps_report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
set output [open $taps_expected w]
puts -nonewline $output [join $expected "\n"]
close $output
set output [open $taps_rerouted w]
puts -nonewline $output [join [lsort -unique $rerouted] "\n"]
close $output

write_db $taps_out.odb
