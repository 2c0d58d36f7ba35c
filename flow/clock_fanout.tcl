# Liberty's fanout limit of 8 binds the clock nets too. A clock net with more loads keeps
# its antenna diodes and passes its other loads on through one more level of buffers, a
# group of up to eight nearby loads each. The tree builder can leave sixteen branches on
# a short tree's root, and antenna repair puts diodes on the tree's leaf nets (four on one
# leaf of the slicer's decision clock in run 8).
proc split_clock_net {net fanout master_name} {
  set block [ord::get_db_block]
  if {$net eq "NULL"} {
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr diodes
    } else {
      lappend loads $iterm
    }
  }
  if {$diodes + [llength $loads] <= $fanout} {
    return 0
  }
  set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
  if {$diodes + $groups > $fanout} {
    error "clock fanout: [$net getName] has $diodes diodes and [llength $loads] loads, more than one level of buffers can take"
  }
  set keyed [lmap iterm $loads {list {*}[[$iterm getInst] getLocation] $iterm}]
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$net getName]_split$group"
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach item $members {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts "clock fanout: [$net getName]: $diodes diodes and [llength $loads] loads, split into $groups groups"
  return $groups
}

# every clock net of the design
proc split_clock_nets {fanout master_name} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr split [split_clock_net $net $fanout $master_name]
    }
  }
  return $split
}
