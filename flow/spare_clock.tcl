set spare_leaf_reach 50
set spare_leaf_cell sg13g2_buf_2
set spare_config_reach 150

set block [ord::get_db_block]
set spare_tree_cells {^sg13g2_(buf|inv|dlygate\w*|slgcp)_}

proc spare_loads {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }
}

proc spare_pin_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [iterm_middle $iterm] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

# Nets of one clock's tree from its port: leaves drive register clock pins, and subtree
# nets are those that the tree builder made or that a balancing chain drives, so that a
# leaf buffer never splits a chain or loads the top level
proc spare_clock_nets {port} {
  global spare_tree_cells
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set leaves {}
  set subtree {}
  set registers {}
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set sinks 0
    set macro 0
    foreach iterm [spare_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set macro 1
      } elseif {[regexp $spare_tree_cells [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr sinks
        lappend registers $inst
      }
    }
    if {$sinks && !$macro} {
      lappend leaves $net
    } elseif {!$macro && [regexp {^(clock_sub_|clknet_)} [$net getName]]} {
      lappend subtree $net
    }
  }
  return [list $leaves $subtree $registers]
}

# clusters and their middles
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [inst_middle $inst]
  }
}
if {[dict size $clusters] == 0} {
  error "spare clock: no spare clusters"
}

# the register file's arm: clusters with a cfg_clk register in reach
lassign [spare_clock_nets cfg_clk] config_leaves config_subtree config_registers
set config_points [lmap inst $config_registers {inst_middle $inst}]
set wanted {}
dict for {cluster points} $clusters {
  lassign [centroid $points] x y
  lappend wanted [list $cluster core_clk clk $x $y]
  foreach point $config_points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= [um $spare_config_reach]} {
      lappend wanted [list $cluster cfg_clk cfg_clk $x $y]
      break
    }
  }
}

set tree [dict create]
foreach port {clk cfg_clk} {
  dict set tree $port [spare_clock_nets $port]
}
set room [dict create core_clk 0 cfg_clk 0]
set asked [dict create core_clk 0 cfg_clk 0]
set added {}
foreach item $wanted {
  lassign $item cluster clock port x y
  dict incr asked $clock
  lassign [dict get $tree $port] leaves subtree

  # the nearest leaf with room
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    if {[llength [spare_loads $net]] >= $clock_fanout} continue
    set distance [spare_pin_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "" && $best_distance <= [um $spare_leaf_reach]} {
    dict incr room $clock
    puts [format "spare clock: cluster %s, %s leaf %s at %.1f um, %d sinks" $cluster $clock [$best getName] \
      [dbu_um $best_distance] [llength [spare_loads $best]]]
    continue
  }

  # a leaf buffer of its own, fed from the nearest subtree net with room, or a leaf
  set feed ""
  set feed_distance 1e18
  foreach candidates [list $subtree $leaves] {
    foreach net $candidates {
      if {[llength [spare_loads $net]] >= $clock_fanout} continue
      set distance [spare_pin_distance $net $x $y]
      if {$distance < $feed_distance} {
        set feed $net
        set feed_distance $distance
      }
    }
    if {$feed ne ""} break
  }
  if {$feed eq ""} {
    error "spare clock: no $clock net with room to feed a leaf buffer of cluster $cluster"
  }
  set name [expr {$clock eq "core_clk" ? "spare_${cluster}_clock_leaf" : "spare_${cluster}_config_clock_leaf"}]
  set buffer [new_cell $spare_leaf_cell $name]
  place_cell $buffer $x $y
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect [new_clock_net ${name}_net]
  lappend added $name
  puts [format "spare clock: cluster %s, %s leaf buffer %s on %s at %.1f um" $cluster $clock $name [$feed getName] \
    [dbu_um $feed_distance]]
}
if {[llength $added]} {
  global_connect
  set_dont_touch [get_cells $added]
}
dict for {clock count} $asked {
  puts [format "spare clock: %s, %d of %d clusters have a leaf with room within %d um, %d leaf buffers added" \
    $clock [dict get $room $clock] $count $spare_leaf_reach [expr {$count - [dict get $room $clock]}]]
}
