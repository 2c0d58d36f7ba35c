# Clock distribution by region (specification, Clocking)

proc inst_middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_middle {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set count [llength $points]
  if {$count == 0} {
    error "clock regions: centroid of nothing"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
  return [list $x $y]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "clock regions: net $name would share its name with an instance"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock regions: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

proc new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock regions: no cell $master_name"
  }
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "clock regions: instance $name would share its name with a net"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "clock regions: instance $name exists"
  }
  return $inst
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAM columns, lane channels and the cuts of the area above the SRAMs
proc clock_region_geometry {sram_master notch_x notch_y} {
  global clock_geometry
  set block [ord::get_db_block]
  set columns {}
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      error "clock regions: SRAM [$inst getName] has no lane"
    }
    set box [$inst getBBox]
    lappend columns [list $lane [$box xMin] [$box xMax]]
    set top [expr {max($top, [$box yMax])}]
  }
  if {[llength $columns] == 0} {
    error "clock regions: no SRAMs"
  }
  set columns [lsort -integer -index 1 $columns]
  set channels {}
  foreach lane [lsort -unique [lmap column $columns {lindex $column 0}]] {
    set edges [lsort -integer [concat {*}[lmap column $columns {
      expr {[lindex $column 0] == $lane ? [lrange $column 1 2] : [continue]}
    }]]]
    if {[llength $edges] != 4} {
      error "clock regions: lane $lane has [expr {[llength $edges] / 2}] SRAM columns"
    }
    lappend channels [list $lane [lindex $edges 1] [lindex $edges 2]]
  }
  set channels [lsort -integer -index 1 $channels]

  # above the SRAMs the area is cut between neighbouring SRAM pairs, but not within 100 um
  # of the notch, where a cut would leave a sliver
  set cuts {}
  for {set index 1} {$index < [llength $channels]} {incr index} {
    set west [lindex $channels [expr {$index - 1}] 0]
    set east [lindex $channels $index 0]
    set west_edge [tcl::mathfunc::max {*}[lmap column $columns {expr {[lindex $column 0] == $west ? [lindex $column 2] : [continue]}}]]
    set east_edge [tcl::mathfunc::min {*}[lmap column $columns {expr {[lindex $column 0] == $east ? [lindex $column 1] : [continue]}}]]
    set cut [expr {($west_edge + $east_edge) / 2}]
    if {$cut < [um $notch_x] - [um 100]} {
      lappend cuts $cut
    }
  }
  set clock_geometry [dict create columns $columns channels $channels top $top cuts $cuts \
    last_column [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 2}]] \
    notch_x [um $notch_x] notch_y [um $notch_y]]
  puts [format "clock regions: SRAM top %.1f um, lane channels %s, cuts above the SRAMs at %s um" [dbu_um $top] \
    [join [lmap channel $channels {format "lane%d %.0f-%.0f" [lindex $channel 0] [dbu_um [lindex $channel 1]] [dbu_um [lindex $channel 2]]}] ", "] \
    [join [lmap cut $cuts {format %.0f [dbu_um $cut]}] ", "]]
}

# the region of a point, before small regions are merged
proc raw_region {x y} {
  global clock_geometry
  dict with clock_geometry {}
  if {$y < $top} {
    if {$x >= $last_column} {
      return corridor
    }
    set best ""
    set best_distance 1e18
    foreach channel $channels {
      lassign $channel lane x0 x1
      set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best lane$lane
      }
    }
    return $best
  }
  if {$x >= $notch_x} {
    return notch
  }
  set slice 0
  foreach cut $cuts {
    if {$x >= $cut} {
      incr slice
    }
  }
  return [expr {$y < $notch_y ? "band$slice" : "arm$slice"}]
}

# the core_clk sinks: clock gates, ungated registers and SRAM clock pins on the clock port's net
proc core_clock_sinks {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock regions: no net on port $port"
  }
  set gates {}
  set registers {}
  set macro_pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[string match *lgcp* [$master getName]]} {
      lappend gates $inst
    } else {
      lappend registers $iterm
    }
  }
  return [list [$bterm getNet] $gates $registers $macro_pins]
}

proc gated_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
      error "clock regions: gate [$gate getName] clocks [$inst getName], not only registers"
    }
    lappend registers $iterm
  }
  return $registers
}

# Regions from the register positions. A region under min_sinks registers joins the region
# above or below it that no SRAM column separates from it (a band slice joins its arm, the
# corridor joins the notch corner), and one over max_sinks is halved along its longer side.
proc find_clock_regions {port min_sinks max_sinks names} {
  lassign [core_clock_sinks $port] net gates registers macro_pins
  set all $registers
  foreach gate $gates {
    set all [concat $all [gated_registers $gate]]
  }
  set members [dict create]
  foreach iterm $all {
    dict lappend members [raw_region {*}[inst_middle [$iterm getInst]]] $iterm
  }
  set partners {corridor notch}
  foreach key [dict keys $members] {
    if {[regexp {^band(\d+)$} $key -> slice]} {
      lappend partners $key arm$slice
    }
  }
  foreach {small large} $partners {
    if {[dict exists $members $small] && [llength [dict get $members $small]] < $min_sinks} {
      dict lappend members $large {*}[dict get $members $small]
      puts "clock regions: $small ([llength [dict get $members $small]] registers) joins $large"
      dict unset members $small
    }
  }
  set split 1
  while {$split} {
    set split 0
    dict for {key iterms} $members {
      if {[llength $iterms] <= $max_sinks} continue
      set points [lmap iterm $iterms {list {*}[inst_middle [$iterm getInst]] $iterm}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set points [lsort -integer -index $axis $points]
      set half [expr {[llength $points] / 2}]
      dict unset members $key
      dict set members ${key}a [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
      dict set members ${key}b [lmap point [lrange $points $half end] {lindex $point 2}]
      puts "clock regions: $key ([llength $points] registers) halved"
      set split 1
      break
    }
  }
  set regions [dict create]
  dict for {key iterms} $members {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    dict set regions $name $iterms
  }
  return $regions
}

# region of each register instance
proc region_lookup {regions} {
  set lookup [dict create]
  dict for {region iterms} $regions {
    foreach iterm $iterms {
      dict set lookup [[$iterm getInst] getName] $region
    }
  }
  return $lookup
}

# A gate whose registers lie in several regions gets a clone in each region but the one
# that holds most of them, on the same clock, enable and test enable.
proc clone_gates_by_region {gates lookup} {
  set block [ord::get_db_block]
  set result {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set by_region [dict create]
    foreach iterm [gated_registers $gate] {
      dict lappend by_region [dict get $lookup [[$iterm getInst] getName]] $iterm
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap region [dict keys $by_region] {
      list $region [llength [dict get $by_region $region]]
    }]]
    set main [lindex $ranked 0 0]
    lappend result [list $gate $main]
    foreach item [lrange $ranked 1 end] {
      set region [lindex $item 0]
      set clone [new_cell [[$gate getMaster] getName] "[$gate getName]_clone_$region"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [new_clock_net "[$output getName]_$region"]
      [$clone findITerm GCLK] connect $net
      foreach iterm [dict get $by_region $region] {
        $iterm disconnect
        $iterm connect $net
      }
      lappend result [list $clone $region]
      puts "clock regions: [$gate getName] ($main) gives [llength [dict get $by_region $region]] registers in $region to a clone"
    }
  }
  return $result
}

# Loads of one driver are put in groups of at most fanout, by position along the longer
# side of their spread.
proc group_loads {loads fanout} {
  set count [llength $loads]
  set groups [expr {int(ceil($count / double($fanout)))}]
  set points [lmap iterm $loads {list {*}[iterm_middle $iterm] $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set size [expr {int(ceil($count / double($groups)))}]
  set result {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend result [lmap point [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $point 2}]
  }
  return $result
}

# registers halved at the middle of the longer side of their box until each group's box
# is at most span um on its longer side
proc split_by_span {iterms span} {
  set points [lmap iterm $iterms {list {*}[inst_middle [$iterm getInst]] $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= [um $span]} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] <= $middle} {
      lappend low [lindex $point 2]
    } else {
      lappend high [lindex $point 2]
    }
  }
  return [concat [split_by_span $low $span] [split_by_span $high $span]]
}

# a point moved out of the SRAMs and their halo to the nearest free edge, and kept off the notch
proc free_point {x y halo} {
  global clock_geometry
  foreach box [macro_keepouts $halo] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
    }
  }
  if {$x > [dict get $clock_geometry notch_x] && $y > [dict get $clock_geometry notch_y]} {
    set y [expr {[dict get $clock_geometry notch_y] - [um 5]}]
  }
  return [list $x $y]
}

# Top level from the clock port to the tap points. Taps are grouped by halving along the
# longer side of their spread until a group has at most top_fanout taps, and each group's
# buffer stands at the middle of its members, above the SRAMs unless a member is below them.
proc top_level_node {items top_fanout halo} {
  global clock_geometry top_cells
  if {[llength $items] <= $top_fanout} {
    set members $items
  } else {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    set members [list [top_level_node [lrange $sorted 0 [expr {$half - 1}]] $top_fanout $halo] \
      [top_level_node [lrange $sorted $half end] $top_fanout $halo]]
  }
  lassign [centroid [lmap item $members {lrange $item 1 2}]] x y
  set y [expr {max($y, [dict get $clock_geometry top] + [um $halo] + [um 10])}]
  lassign [free_point $x $y $halo] x y
  set cell [new_cell [dict get $top_cells node] "clock_top_[incr ::top_count]"]
  place_cell $cell $x $y
  set net [new_clock_net "clock_top_net_$::top_count"]
  [$cell findITerm X] connect $net
  foreach item $members {
    top_level_wire $net $x $y {*}$item $halo
  }
  return [list [$cell findITerm A] $x $y]
}

# A wire longer than top_wire gets repeaters at even steps along an L whose horizontal leg
# runs at the height of its upper end, so that no repeater lands on an SRAM.
proc top_level_wire {net x0 y0 load x1 y1 halo} {
  global top_cells top_wire
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil($length / double([um $top_wire])))}]
  set upper [expr {max($y0, $y1)}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set first [expr {abs($upper - $y0)}]
    set second [expr {abs($x1 - $x0)}]
    if {$along <= $first} {
      set x $x0
      set y [expr {$y0 + ($upper > $y0 ? $along : -$along)}]
    } elseif {$along <= $first + $second} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $first)}]
      set y $upper
    } else {
      set x $x1
      set y [expr {$upper - ($along - $first - $second)}]
    }
    lassign [free_point $x $y $halo] x y
    set cell [new_cell [dict get $top_cells repeater] "clock_top_[incr ::top_count]"]
    place_cell $cell $x $y
    [$cell findITerm A] connect $net
    set net [new_clock_net "clock_top_net_$::top_count"]
    [$cell findITerm X] connect $net
  }
  $load connect $net
}

# branch latency: mean late arrival at the branch's registers at one corner
proc branch_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_late_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc corner_late_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock regions: no rising arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

# Balancing cells below each gate, kept as a chain of instance names from the gate down.
# The slow-corner delays are those of a lightly loaded cell, and only pick the first cells;
# every later round measures and swaps.
proc branch_slow_latency {branch} {
  set sum 0.0
  set pins [dict get $branch pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc chain_add {index master} {
  global branches
  set branch [lindex $branches $index]
  set chain [dict get $branch chain]
  set top [[ord::get_db_block] findInst [lindex $chain 0]]
  set input [[$top findITerm A] getNet]
  set key [dict get $branch key]
  set number 0
  while {[[ord::get_db_block] findInst "clock_bal_${key}_$number"] ne "NULL" || [[ord::get_db_block] findNet "clock_bal_net_${key}_$number"] ne "NULL"} {
    incr number
  }
  set cell [new_cell $master "clock_bal_${key}_$number"]
  set net [new_clock_net "clock_bal_net_${key}_$number"]
  [$top findITerm A] disconnect
  [$top findITerm A] connect $net
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  lassign [inst_middle $top] x y
  place_cell $cell $x $y
  dict set branch chain [linsert $chain 0 [$cell getName]]
  lset branches $index $branch
}

# The latest branch at the first measurement sets the target. The first round adds cells
# by the table, and each later round measures again and takes the one change per branch,
# a swap, a removal or one more cell, that brings it nearest the target, either way.
proc chain_remove {index name} {
  global branches
  set branch [lindex $branches $index]
  set chain [dict get $branch chain]
  set block [ord::get_db_block]
  set cell [$block findInst $name]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set position [lsearch -exact $chain $name]
  set below [$block findInst [lindex $chain [expr {$position + 1}]]]
  [$below findITerm A] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  [$below findITerm A] connect $input
  dict set branch chain [lreplace $chain $position $position]
  lset branches $index $branch
}

proc balance_branches {rounds tolerance {structure 1}} {
  global branches balance_delays balance_target
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$::balance_parasitics ne ""} {
    estimate_stage_parasitics $::balance_parasitics
  }
    set latencies [lmap branch $branches {branch_slow_latency $branch}]
    if {![info exists balance_target]} {
      set balance_target [tcl::mathfunc::max {*}$latencies]
    }
    set changed 0
    set worst 0.0
    set index 0
    foreach branch $branches latency $latencies {
      set error [expr {$latency - $balance_target}]
      set worst [expr {max($worst, abs($error))}]
      if {$structure && $round == 1 && $error < -0.1} {
        set need [expr {-$error}]
        set ranked [lsort -real -decreasing -stride 2 -index 1 $balance_delays]
        while {$need > 0.1} {
          set pick ""
          foreach {master delay} $ranked {
            if {$delay <= $need + 0.05} {
              set pick $master
              break
            }
          }
          if {$pick eq ""} break
          chain_add $index $pick
          set need [expr {$need - [dict get $balance_delays $pick]}]
          incr changed
        }
      } elseif {($round > 1 || !$structure) && abs($error) > $tolerance} {
        set chain [dict get $branch chain]
        set best [list none]
        set best_error [expr {abs($error) - 0.01}]
        foreach name $chain {
          set old [[[ord::get_db_block] findInst $name] getMaster]
          set old_delay [dict get $balance_delays [$old getName]]
          foreach {master delay} $balance_delays {
            set after [expr {abs($error + $delay - $old_delay)}]
            if {$after < $best_error} {
              set best_error $after
              set best [list swap $name $master]
            }
          }
          if {$structure && [llength $chain] > 1 && $name ne [lindex $chain end] && abs($error - $old_delay) < $best_error} {
            set best_error [expr {abs($error - $old_delay)}]
            set best [list remove $name]
          }
        }
        foreach {master delay} [expr {$structure ? $balance_delays : {}}] {
          if {abs($error + $delay) < $best_error} {
            set best_error [expr {abs($error + $delay)}]
            set best [list add $master]
          }
        }
        switch [lindex $best 0] {
          swap {replace_cell [lindex $best 1] [lindex $best 2]; incr changed}
          remove {chain_remove $index [lindex $best 1]; incr changed}
          add {chain_add $index [lindex $best 1]; incr changed}
        }
      }
      incr index
    }
    puts [format "clock balance: round %d, target %.3f ns, worst branch %.3f ns off, %d changes" $round $balance_target $worst $changed]
    if {($round > 1 || !$structure) && $changed == 0} break
  }
}

# Part of a gate's balancing chain moves above the gate while the enable would keep less
# than enable_margin of setup slack, because the gate's clock then comes later and the
# registers' clock stays where it was. One cell always stays below the gate.
proc raise_balance_for_enables {enable_margin} {
  global branches balance_delays
  if {$::balance_parasitics ne ""} {
    estimate_stage_parasitics $::balance_parasitics
  }
  set raised 0
  set index 0
  foreach branch $branches {
    set gate [dict get $branch gate]
    if {$gate eq ""} {
      incr index
      continue
    }
    set inst [[ord::get_db_block] findInst $gate]
    set slack [get_property [get_pins $gate/GATE] slack_max]
    set chain [dict get $branch chain]
    set above [dict get $branch above]
    while {$slack < $enable_margin && [llength $chain] > 1} {
      set name [lindex $chain 0]
      set chain [lrange $chain 1 end]
      set cell [[ord::get_db_block] findInst $name]
      set below [[ord::get_db_block] findInst [lindex $chain 0]]
      set gate_output [[$cell findITerm A] getNet]
      set clock_input [[$inst findITerm CLK] getNet]
      set moved_net [[$cell findITerm X] getNet]
      [$below findITerm A] disconnect
      [$cell findITerm A] disconnect
      [$cell findITerm X] disconnect
      [$below findITerm A] connect $gate_output
      [$inst findITerm CLK] disconnect
      [$cell findITerm A] connect $clock_input
      [$cell findITerm X] connect $moved_net
      [$inst findITerm CLK] connect $moved_net
      lappend above $name
      set slack [expr {$slack + [dict get $balance_delays [[$cell getMaster] getName]]}]
      incr raised
    }
    dict set branch chain $chain
    dict set branch above $above
    lset branches $index $branch
    incr index
  }
  puts "clock balance: $raised cells moved above their gates for enable slack"
}

# SRAM clock of each lane: the lane's tap, two trim cells and a buffer that drives the
# pair's four clock pins, clocked ahead of its lane's mean register latency. The sizes that
# leave the advance farthest inside both windows are kept.
proc lane_register_pins {lane} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
    if {[regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $pin] -> found] && $found == $lane} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "clock regions: lane $lane has no registers"
  }
  return $pins
}

# the smaller distance of the two advances to an edge of their windows, negative outside
proc advance_room {slow fast} {
  global sram_advance_windows
  lassign $sram_advance_windows slow_low slow_high fast_low fast_high
  return [expr {min($slow - $slow_low, $slow_high - $slow, $fast - $fast_low, $fast_high - $fast)}]
}

# A change of master drops the parasitics of the cell's nets, and timing then reads them
# as bare pins until they are estimated again (0.10 to 0.32 ns of SRAM advance at the tree
# stage of run 29): each swap is followed by an estimate of those nets alone. New
# parasitics on unchanged cells take effect only after sta::delays_invalid.
proc refresh_cell_nets {names} {
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      foreach net [get_nets -quiet -of_objects $pin] {
        estimate_net_parasitics $net
      }
    }
  }
}

# A master fits in place when its row segment holds no other cell over the new width, from
# the cell's origin or from an origin moved left by no more than the added width. Filler
# and decap count as free, since the trim stage places filler again and clears the decap
# that a wider master overlaps. A height can hold several row segments (the L and the SRAM
# columns split most rows), so the segment is the one that holds the cell. Only the trim
# stage asks (trim_in_place), where moving a cell further would reroute its neighbours
# too. fit_shift gives the move in database units, or "none".
proc fit_shift {inst master_name} {
  global row_index macro_boxes row_spans
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set box [$inst getBBox]
  set extra [expr {[$master getWidth] - [$box getDX]}]
  if {$extra <= 0} {
    return 0
  }
  if {![info exists row_index]} {
    set row_index [dict create]
    set macro_boxes {}
    set row_spans [dict create]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [[$row getSite] getWidth]]
    }
    foreach other [$block getInsts] {
      if {[is_free_space [$other getMaster]]} continue
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock]} {
        lappend macro_boxes [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
      } else {
        dict lappend row_index [$other_box yMin] [$other getName]
      }
    }
  }
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {![dict exists $row_spans $y0]} {
    return none
  }
  set span {}
  foreach candidate [dict get $row_spans $y0] {
    lassign $candidate start end
    if {[$box xMin] >= $start && [$box xMax] <= $end} {
      set span $candidate
      break
    }
  }
  if {[llength $span] == 0} {
    return none
  }
  lassign $span row_start row_end site
  for {set shift 0} {$shift >= -$extra} {incr shift -$site} {
    set x0 [expr {[$box xMin] + $shift}]
    set x1 [expr {$x0 + [$master getWidth]}]
    if {$x0 < $row_start || $x1 > $row_end} continue
    set free 1
    foreach macro $macro_boxes {
      lassign $macro mx0 my0 mx1 my1
      if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
        set free 0
        break
      }
    }
    if {$free} {
      foreach name [dict get $row_index $y0] {
        if {$name eq [$inst getName]} continue
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      return $shift
    }
  }
  return none
}

proc is_free_space {master} {
  return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

proc fits_in_place {inst master_name} {
  if {![info exists ::trim_in_place] || !$::trim_in_place} {
    return 1
  }
  set shift [fit_shift $inst $master_name]
  if {[info exists ::near_top_level] && [dict exists $::near_top_level [$inst getName]]} {
    return [expr {$shift eq "0"}]
  }
  return [expr {$shift ne "none"}]
}

# a change of master that keeps its place, moved left where the wider master needs it
proc swap_in_place {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set shift 0
  if {[info exists ::trim_in_place] && $::trim_in_place} {
    set shift [fit_shift $inst $master_name]
    if {$shift eq "none"} {
      puts "clock trim: $name keeps [[$inst getMaster] getName], since $master_name no longer fits in place"
      return 0
    }
    # decap under the new outline goes, since removal after routing is clean
    set box [$inst getBBox]
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {$shift != 0 || $width > [$box getDX]} {
      set x0 [expr {[$box xMin] + $shift}]
      incr ::decap_removed [clear_decap $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]
    }
  }
  replace_cell $name $master_name
  if {$shift != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
  }
  return 1
}

# a cell stands clear of the top level when no top-level or tap-point cell lies within
# clearance um of it in either direction
proc clear_of_top_level {inst clearance} {
  global top_level_points
  if {![info exists top_level_points]} {
    set top_level_points {}
    foreach other [[ord::get_db_block] getInsts] {
      if {[regexp {^clock_(top|tap)_} [$other getName]]} {
        lappend top_level_points [inst_middle $other]
      }
    }
  }
  lassign [inst_middle $inst] x y
  foreach point $top_level_points {
    lassign $point px py
    if {abs($x - $px) < [um $clearance] && abs($y - $py) < [um $clearance]} {
      return 0
    }
  }
  return 1
}

# mean register latency of each lane at both corners
proc lane_latencies {lanes} {
  set result [dict create]
  foreach lane $lanes {
    set registers [lane_register_pins $lane]
    dict set result $lane [list [branch_latency $registers slow] [branch_latency $registers fast]]
  }
  return $result
}

# a lane's advance at both corners and the worst slew at its SRAM clock pins
proc sram_advance {lane latency} {
  lassign $latency slow_latency fast_latency
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins sram_clock_lane${lane}_buffer/X]] -filter "direction == input"]
  set slow 1e9
  set fast 1e9
  set slew 0.0
  foreach pin $pins {
    set slow [expr {min($slow, $slow_latency - [corner_late_arrival $pin slow])}]
    set fast [expr {min($fast, $fast_latency - [corner_late_arrival $pin fast])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $slow $fast $slew]
}

# Each combination is timed with its nets estimated again, as a change from the same
# cells' estimate before the search, added to the figure that the session's parasitics
# give (placement or global-route estimates in the tree and global-route stages, where
# the two are equal, and the extraction in the trim stage). latencies, when given, holds
# the lanes' register latencies to use in place of measured ones.
proc choose_sram_clocks {lanes trims buffers {latencies {}}} {
  set block [ord::get_db_block]
  if {$::balance_parasitics ne ""} {
    estimate_stage_parasitics $::balance_parasitics
  }
  set result {}
  foreach lane $lanes {
    if {[dict exists $latencies $lane]} {
      set latency [dict get $latencies $lane]
    } else {
      set latency [dict get [lane_latencies [list $lane]] $lane]
    }
    set trim sram_clock_lane${lane}_trim
    set delay sram_clock_lane${lane}_delay
    set buffer sram_clock_lane${lane}_buffer
    set base [sram_advance $lane $latency]
    refresh_cell_nets [list $trim $delay $buffer]
    sta::delays_invalid
    set base_estimate [sram_advance $lane $latency]
    set best {}
    set best_room -1e9
    set original [lmap name [list $trim $delay $buffer] {[[$block findInst $name] getMaster] getName}]
    foreach trim_master $trims {
      if {![fits_in_place [$block findInst $trim] $trim_master]} continue
      replace_cell $trim $trim_master
      refresh_cell_nets [list $trim]
      foreach delay_master $trims {
        if {![fits_in_place [$block findInst $delay] $delay_master]} continue
        replace_cell $delay $delay_master
        refresh_cell_nets [list $delay]
        foreach buffer_master $buffers {
          if {![fits_in_place [$block findInst $buffer] $buffer_master]} continue
          replace_cell $buffer $buffer_master
          refresh_cell_nets [list $buffer]
          lassign [lmap now [sram_advance $lane $latency] then $base_estimate measured $base {
            expr {$measured + $now - $then}
          }] slow fast slew
          if {$slew > $::sram_clock_slew} continue
          set room [advance_room $slow $fast]
          if {$room > $best_room} {
            set best_room $room
            set best [list $trim_master $delay_master $buffer_master $slow $fast]
          }
        }
      }
    }
    # the masters as found count too, since in the trim stage a wider one may not fit
    lassign $base slow fast slew
    if {$slew <= $::sram_clock_slew && [advance_room $slow $fast] >= $best_room} {
      set best [list {*}$original $slow $fast]
      set best_room [advance_room $slow $fast]
    }
    if {[llength $best] == 0} {
      error "clock sram: no trim and buffer of lane $lane keep the SRAM clock slew under $::sram_clock_slew ns"
    }
    lassign $best trim_master delay_master buffer_master slow fast
    foreach name [list $trim $delay $buffer] master $original {
      replace_cell $name $master
    }
    swap_in_place $trim $trim_master
    swap_in_place $delay $delay_master
    swap_in_place $buffer $buffer_master
    refresh_cell_nets [list $trim $delay $buffer]
    puts [format "clock sram: lane %s %s, %s and %s, advance %.3f ns slow and %.3f ns fast, %.3f ns inside the windows, registers at %.3f and %.3f ns" \
      $lane $trim_master $delay_master $buffer_master $slow $fast $best_room {*}$latency]
    lappend result $lane $slow $fast
  }
  return $result
}

# The branches again from the database, for the later stages: each subtree net, the chain
# of balancing cells above it up to its gate or fan-out net, the cells raised above the
# gate, and the registers below it through the subtree's buffers.
proc find_branches {} {
  global branches
  set block [ord::get_db_block]
  set branches {}
  foreach net [lsort [lmap net [$block getNets] {expr {[string match clock_sub_* [$net getName]] ? [$net getName] : [continue]}}]] {
    set net [$block findNet $net]
    set cell [[$net getFirstOutput] getInst]
    set chain [list [$cell getName]]
    set gate ""
    while {1} {
      set driver [[[$cell findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set upper [$driver getInst]
      if {[string match clock_bal_* [$upper getName]]} {
        set chain [linsert $chain 0 [$upper getName]]
        set cell $upper
        continue
      }
      if {[string match *lgcp* [[$upper getMaster] getName]]} {
        set gate [$upper getName]
      }
      break
    }
    set above {}
    if {$gate ne ""} {
      set cell [$block findInst $gate]
      set pin CLK
      while {1} {
        set driver [[[$cell findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_bal_* [[$driver getInst] getName]]} break
        set cell [$driver getInst]
        lappend above [$cell getName]
        set pin A
      }
    }
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    if {[llength $pins] == 0} {
      error "clock regions: no registers below [$net getName]"
    }
    regsub {^clock_sub_} [$net getName] {} key
    lappend branches [dict create key $key gate $gate chain $chain above $above pins $pins]
  }
  puts "clock regions: [llength $branches] branches"
}
