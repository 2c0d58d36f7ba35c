# The tree builder places buffers without regard to the SRAMs, and legalization then moves
# a buffer that landed on a macro to the macro's nearest free edge, which may be the far
# side from its loads. In run 12 the SRAM pair of lanes 1 and 0 (280 um wide) sent 104
# tree buffers to its west edge while their registers lay on the east side, with leaf
# wires of up to 680 um, 49 antenna diodes on one clock net and hold misses of -0.46 ns on
# lane 0's control registers. The H-tree also left leaf buffers of the gated close_clk
# nets up to 440 um from their registers, away from any macro. Every leaf buffer, and
# every buffer that landed on a macro or its halo, is moved to the middle of its loads
# before legalization, off the keep-out, and the tree's dummy loads go with it.

# the top level, taps, balancing cells and SRAM clock cells stand where the clock stage put them
proc planned_clock_cell {inst} {
  return [regexp {^(clock_|sram_clock_)} [$inst getName]]
}

proc macro_keepouts {halo} {
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc keepout_at {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_spread {inst} {
  lassign [inst_center $inst] x y
  set far 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || [string match clkload* [$load getName]]} continue
    lassign [inst_center $load] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $far
}

proc place_clock_buffers_off_macros {buffers halo passes fanout split_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_keepouts $halo]
  if {[llength $boxes] == 0} {
    error "clock placement: no macros"
  }

  # tree buffers over a macro or its halo, and every leaf buffer
  set moved {}
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $buffers || [planned_clock_cell $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst && [[[$iterm getInst] getMaster] getName] in $buffers} {
        set leaf 0
      }
    }
    if {!$leaf && [llength [keepout_at $boxes {*}[inst_center $inst]]] == 0} continue
    lappend moved $inst
    set before [expr {max($before, [load_spread $inst])}]
  }

  # middle of the loads, repeated so that upper levels follow the leaves
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $moved {
      set sum_x 0
      set sum_y 0
      set count 0
      set dummies {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[string match clkload* [$load getName]]} {
          lappend dummies $load
          continue
        }
        lassign [inst_center $load] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
      }
      if {$count == 0} continue
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]

      # a middle that is itself over a macro goes to the nearest edge of the keep-out
      set box [keepout_at $boxes $x $y]
      if {[llength $box]} {
        lassign $box x0 y0 x1 y1
        set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
      }
      foreach cell [list $inst {*}$dummies] {
        set master [$cell getMaster]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      }
    }
  }

  # a leaf whose registers lie far apart is split in two along its longer side, so that
  # each half has its own buffer in its middle, and the halves again while they are wide
  set split 0
  set queue $moved
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [[$inst findITerm X] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || [string match clkload* [$load getName]]} continue
      if {[[$load getMaster] getName] in $buffers} {
        set sinks {}
        break
      }
      lappend sinks [list $iterm {*}[inst_center $load]]
    }
    if {[llength $sinks] < 2 || [load_spread $inst] < $split_distance * $dbu} continue
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getITerms]] > $fanout} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]

    set name "[$inst getName]_split$split"
    set net [odb::dbNet_create $block "[$output getName]_split$split"]
    $net setSigType CLOCK
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $net
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    foreach cell [list $inst $twin] group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      set box [keepout_at $boxes $x $y]
      if {[llength $box]} {
        lassign $box x0 y0 x1 y1
        set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
      }
      set master [$cell getMaster]
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
    }
    lappend moved $twin
    lappend queue $inst $twin
    incr split
  }

  set after 0
  foreach inst $moved {
    set after [expr {max($after, [load_spread $inst])}]
  }
  puts [format "clock placement: %d leaf or covered tree buffers moved, %d leaves split, farthest load %.0f um before and %.0f um after" \
    [llength $moved] $split [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
  return [llength $moved]
}

# longest distance from a clock net's driver to one of its loads, over every clock net
# driven by a tree buffer, with the net's name
proc longest_clock_wire {buffers} {
  set block [ord::get_db_block]
  set longest 0
  set name ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $buffers} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set spread [load_spread $inst]
    if {$spread > $longest} {
      set longest $spread
      set name [$output getName]
    }
  }
  return [list [expr {$longest / double([$block getDbUnitsPerMicron])}] $name]
}

# The tree builder's upper buffers stay where it put them while the leaves move to their
# registers, and in run 17 that left nets of up to 1.4 mm between levels:
# clknet_4_11_0_clk_regs carried 0.37 pF of wire behind one buf_8, its loads saw a
# 0.95 ns slew at global route, and lane 0's control registers were clocked 0.6 ns after
# the lane's mean there and up to 1.2 ns after the mean of all registers on the extracted
# database. Here each tree buffer moves to the mean of its loads' positions and its
# driver's, the driver counted once, so that a repeater sits halfway between its
# neighbours and a branch point near its branches, and the passes repeat so that whole
# chains spread out. Registers, clock gates, SRAM pins and the clock ports' own buffers
# stay where they are; a position over a macro or its halo goes to the nearest edge of the
# keep-out, as for the leaves.
proc smooth_clock_tree {buffers halo passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_keepouts $halo]
  set tree {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $buffers || [planned_clock_cell $inst]} continue
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {[llength [$input getBTerms]]} continue
    lappend tree $inst
  }
  lassign [longest_clock_wire $buffers] before before_net

  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $tree {
      set sum_x 0
      set sum_y 0
      set count 0
      set dummies {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[string match clkload* [$load getName]]} {
          lappend dummies $load
          continue
        }
        lassign [inst_center $load] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$count == 0 || $driver eq "NULL"} continue
      lassign [inst_center [$driver getInst]] driver_x driver_y
      incr sum_x $driver_x
      incr sum_y $driver_y
      incr count
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set box [keepout_at $boxes $x $y]
      if {[llength $box]} {
        lassign $box x0 y0 x1 y1
        set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
      }
      foreach cell [list $inst {*}$dummies] {
        set master [$cell getMaster]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
      }
    }
  }
  lassign [longest_clock_wire $buffers] after after_net
  puts [format "clock placement: %d tree buffers follow their loads and drivers, longest wire %.0f um (%s) before and %.0f um (%s) after" \
    [llength $tree] $before $before_net $after $after_net]
  return [llength $tree]
}
