# Clock gates at the top of their branches.
#
# The tree builder takes each clock gate as a sink of the root tree and balances the
# shallow gated branches against the deep ones with delay buffers above the gates. Those
# buffers never stop: in run 8 the 87 of them drew 1.3 mW of the 10.7 mW of stalled power
# after the tree. This step moves every clock gate up to the first tree net above it that
# also clocks something other than clock gates, deletes the buffers that clocked only
# gates, and puts delay back as a chain of buffers below the gate, where it stops with the
# gate. A gate is moved only if its enable keeps enable_margin of setup slack after its
# clock comes earlier by the removed delay.

proc clock_gate_master {master} {
  return [string match *lgcp* $master]
}

# input pins of a net's loads
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# the cone of a clock net through clock buffers: the clock gates, the other sinks and the
# buffers in it
proc clock_cone {net buffers} {
  set gates {}
  set others 0
  set cone_buffers {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[clock_gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {$master in $buffers} {
      lappend cone_buffers $inst
      lassign [clock_cone [[$inst findITerm X] getNet] $buffers] below_gates below_others below_buffers
      set gates [concat $gates $below_gates]
      incr others $below_others
      set cone_buffers [concat $cone_buffers $below_buffers]
    } else {
      incr others
    }
  }
  return [list $gates $others $cone_buffers]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_rise {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc raise_clock_gates {buffers fanout chain_buffer enable_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set gates {}
  foreach inst [$block getInsts] {
    if {[clock_gate_master [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  # buffers whose cone holds clock gates and nothing else, taken at the top of each cone
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $buffers} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lassign [clock_cone $output $buffers] cone_gates others
    if {[llength $cone_gates] == 0 || $others > 0} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $buffers} {
      lassign [clock_cone [[[$driver getInst] findITerm X] getNet] $buffers] driver_gates driver_others
      if {$driver_others == 0} continue
    }
    lappend tops $inst
  }

  set moved {}
  set removed 0
  set added_fanout 0
  foreach top $tops {
    set trunk [[$top findITerm A] getNet]
    lassign [clock_cone [[$top findITerm X] getNet] $buffers] cone_gates others cone_buffers
    set cone_buffers [concat [list $top] $cone_buffers]
    set trunk_arrival [late_rise [$top findITerm A]]

    # the enable of each gate must keep its margin with the earlier clock
    set fits 1
    foreach gate $cone_gates {
      set earlier [expr {[late_rise [$gate findITerm CLK]] - $trunk_arrival}]
      set slack [get_property [get_pins "[$gate getName]/GATE"] slack_max]
      if {$slack - $earlier < $enable_margin} {
        puts [format "clock gates: %s stays below %s: enable slack %.3f ns, clock earlier by %.3f ns" \
          [$gate getName] [$top getName] $slack $earlier]
        set fits 0
      }
    }
    if {!$fits} continue

    # the trunk net takes the gates directly, or through one buffer for each group of up to
    # eight when that would break the fanout limit
    set free [expr {$fanout - [llength [net_loads $trunk]] + 1}]
    set count [llength $cone_gates]
    set groups [expr {$count <= $free ? 0 : int(ceil($count / double($fanout)))}]
    if {$groups > $free} {
      puts "clock gates: $count gates below [$top getName] do not fit the fanout of [$trunk getName]"
      continue
    }

    set top_name [$top getName]
    set cone_nets [lmap buffer $cone_buffers {[$buffer findITerm X] getNet}]
    foreach gate $cone_gates {
      [$gate findITerm CLK] disconnect
    }
    foreach buffer $cone_buffers {
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net $cone_nets {
      if {[llength [$net getITerms]]} {
        error "clock gates: [$net getName] still has pins after its buffers were removed: [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]}]"
      }
      odb::dbNet_destroy $net
    }
    if {$groups == 0} {
      foreach gate $cone_gates {
        [$gate findITerm CLK] connect $trunk
      }
    } else {
      set keyed [lmap gate $cone_gates {list {*}[$gate getLocation] $gate}]
      set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      set size [expr {int(ceil($count / double($groups)))}]
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "${top_name}_gates$group"
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$db findMaster [[$top getMaster] getName]] "${name}_buffer"]
        set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm X] connect $net
        foreach item $members {
          [[lindex $item 2] findITerm CLK] connect $net
        }
        incr added_fanout
      }
    }
    set moved [concat $moved $cone_gates]
  }
  global_connect
  puts "clock gates: [llength $moved] of [llength $gates] moved up, $removed buffers above them removed, $added_fanout fanout buffers added"

  # the trunk buffers that took the gates follow them
  global sram_halo
  smooth_clock_tree $buffers $sram_halo 30
  balance_clock_gates $chain_buffer
}

# registers below a clock net, through clock buffers and delay chains, and the count of
# other loads (clock gates, SRAM clock pins) met on the way
proc clock_registers {net buffers} {
  set registers {}
  set others 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $buffers} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {![clock_gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [pin_of $iterm]
      } elseif {![string match *antenna* $master]} {
        incr others
      }
    }
  }
  return [list $registers $others]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# the places where a delay chain can go: the output of every clock gate, and the output of
# each tree buffer at the top of a branch that clocks registers and nothing else
proc balance_heads {buffers} {
  set block [ord::get_db_block]
  set heads [dict create]

  # nets below the gates
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![clock_gate_master [[$inst getMaster] getName]]} continue
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $gated [$net getName]]} continue
      dict set gated [$net getName] 1
      foreach iterm [net_loads $net] {
        if {[[[$iterm getInst] getMaster] getName] in $buffers} {
          lappend pending [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
  }

  # registers of the configuration clock keep their own tree
  set other_clock [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "name == CLK"] {
    dict set other_clock [get_full_name $pin] 1
  }

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[clock_gate_master $master]} {
      lassign [clock_registers [[$inst findITerm GCLK] getNet] $buffers] registers
      if {[llength $registers] && ![dict exists $other_clock [get_full_name [lindex $registers 0]]]} {
        dict set heads [$inst getName] [list GCLK $registers]
      }
    } elseif {$master in $buffers && ![string match clock_gate_delay_* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [dict exists $gated [$output getName]]} continue
      lassign [clock_registers $output $buffers] registers others
      if {$others || [llength $registers] == 0 || [dict exists $other_clock [get_full_name [lindex $registers 0]]]} continue
      # the branch hangs from a tree buffer whose cone also holds gates or SRAMs
      # through the head's own chain, if it has one
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      while {$driver ne "NULL" && [string match clock_gate_delay_* [[$driver getInst] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] getName] ni $buffers} continue
      lassign [clock_registers [[$driver_inst findITerm X] getNet] $buffers] above_registers above_others
      if {$above_others == 0} continue
      dict set heads [$inst getName] [list X $registers]
    }
  }
  return $heads
}

# Delay chains below the clock gates and the branch heads, one buffer a round, until the
# mean clock arrival of each group of registers is near the target: a buffer is added where
# the group comes more than 0.05 ns early and the chain's first buffer is taken out where
# it comes more than 0.08 ns late, so that a buffer of about 0.1 ns cannot swing between
# the two. Every gate takes part, moved or not. The target is the latest mean of the groups
# of forty registers or more without a chain, which no chain can bring earlier, because
# the groups' offsets, up to 0.77 ns apart in run 9, made most of the spread at the
# registers. It runs again once the tree's new buffers are legalized and the SRAM taps
# are in.
proc balance_clock_gates {chain_buffer} {
  global clock_gate_delays clock_buffers
  if {![info exists clock_gate_delays]} {
    set clock_gate_delays 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $chain_buffer]
  set buffers [concat $clock_buffers [list $chain_buffer]]
  estimate_parasitics -placement

  set heads [balance_heads $buffers]
  set target 0.0
  set gates 0
  dict for {name item} $heads {
    lassign $item pin registers
    if {$pin eq "GCLK"} {
      incr gates
    }
    set inst [$block findInst $name]
    if {$pin eq "GCLK"} {
      set next [[lindex [net_loads [[$inst findITerm GCLK] getNet]] 0] getInst]
    } else {
      set next [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[llength $registers] >= 40 && ![string match clock_gate_delay_* [$next getName]]} {
      set target [expr {max($target, [mean_arrival $registers])}]
    }
  }
  puts [format "clock gates: %d gates and %d branch heads balanced to %.3f ns" $gates [expr {[dict size $heads] - $gates}] $target]

  # a head whose chain has turned back once is left as it is, since a chain buffer that
  # takes over a heavy net can move its group by more than the dead band
  set added 0
  set removed 0
  set last [dict create]
  for {set round 1} {$round <= 40} {incr round} {
    set changed 0
    dict for {name item} $heads {
      lassign $item pin registers
      if {[dict exists $last $name] && [dict get $last $name] eq "settled"} continue
      set head [$block findInst $name]
      set short [expr {$target - [mean_arrival $registers]}]
      # a gate takes its chain below its output; a branch head takes it above its input,
      # so that the head's own buffer keeps driving its leaf net (a chain buf_4 below a
      # head's buf_8 gave 743 ps of clock slew in run 10)
      if {$pin eq "GCLK"} {
        set end [$head findITerm GCLK]
        set near X
        set far A
      } else {
        set end [$head findITerm A]
        set near A
        set far X
      }
      set net [$end getNet]
      if {$short > 0.05 && [dict exists $last $name] && [dict get $last $name] eq "removed"} {
        dict set last $name settled
      } elseif {$short < -0.08 && [dict exists $last $name] && [dict get $last $name] eq "added"} {
        dict set last $name settled
      } elseif {$short > 0.05} {
        dict set last $name added
        set chain_name "clock_gate_delay_[incr clock_gate_delays]"
        while {[$block findNet $chain_name] ne "NULL" || [$block findInst "${chain_name}_buffer"] ne "NULL"} {
          set chain_name "clock_gate_delay_[incr clock_gate_delays]"
        }
        set chain_net [odb::dbNet_create $block $chain_name]
        $chain_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master "${chain_name}_buffer"]
        $buffer setLocation {*}[$head getLocation]
        $buffer setPlacementStatus PLACED
        $end disconnect
        $end connect $chain_net
        [$buffer findITerm $far] connect $chain_net
        [$buffer findITerm $near] connect $net
        incr added
        incr changed
      } elseif {$short < -0.08} {
        if {$pin eq "GCLK"} {
          set loads [net_loads $net]
          if {[llength $loads] != 1} continue
          set first [[lindex $loads 0] getInst]
        } else {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [llength [net_loads $net]] != 1} continue
          set first [$driver getInst]
        }
        if {![string match clock_gate_delay_* [$first getName]]} continue
        dict set last $name removed
        set next [[$first findITerm $near] getNet]
        $end disconnect
        odb::dbInst_destroy $first
        odb::dbNet_destroy $net
        $end connect $next
        incr removed
        incr changed
      }
    }
    if {$changed == 0} break
    estimate_parasitics -placement
  }
  global_connect
  estimate_parasitics -placement

  set means [lmap item [dict values $heads] {mean_arrival [lindex $item 1]}]
  set arrivals [lmap pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
    get_property $pin arrival_max_rise
  }]
  set total [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_gate_delay_*]]
  puts [format "clock gates: %d delay buffers added and %d removed, %d in chains, group means %.3f to %.3f ns, registers %.3f to %.3f ns" \
    $added $removed $total [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
