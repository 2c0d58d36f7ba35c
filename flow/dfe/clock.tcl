set block [ord::get_db_block]

# the tree builder would balance the SRAMs with the registers, so their clock pins
# leave the net until the register tree stands and then join it at an earlier tap
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# leaves of eight at most, because Liberty's fanout limit of 8 binds the tree too. The
# trunk above the clock gates never stops, and in run 6 its 240 buf_16 drew over half of
# the stalled power, so the tree is built from buf_4 and buf_8 with longer segments.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_size $clock_fanout -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets

# a short tree can still hang more than eight branches on its root (sixteen on cfg_clk),
# so such a buffer gets one more level of buffers, a group of eight loads each
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $clock_buffers} continue
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $clock_fanout} continue
  set keyed [lmap iterm $loads {list {*}[[$iterm getInst] getLocation] $iterm}]
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set groups [expr {int(ceil([llength $loads] / double($clock_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$inst getName]_split$group"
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
  puts "[$inst getName]: [llength $loads] loads split into $groups groups"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register latency at the slow corner
set latencies {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "name == CLK"] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# each SRAM pair takes its clock from the nearest tree net whose latency, plus one
# buffer, lies the advance ahead of the registers
set tap_buffer sg13g2_buf_8
set buffer_delay 0.25
set target [expr {$register_latency - $sram_clock_advance - $buffer_delay}]

# candidate taps: the nets of the SRAMs' own ungated tree, down through clock buffers only
set tree_nets {}
set pending [lsort -unique [lmap item $sram_clock_pins {lindex $item 1}]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} continue
    set output [[$inst findITerm X] getNet]
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend tree_nets [list $output $arrival $x $y]
    lappend pending $output
  }
}

set pairs [dict create]
foreach item $sram_clock_pins {
  lassign $item iterm original
  set inst [$iterm getInst]
  regexp {\[(\d+)\\?\]} [$inst getName] -> lane
  dict lappend pairs $lane $iterm
}
dict for {lane iterms} $pairs {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set best {}
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    set cost [expr {abs($arrival - $target) * 1000.0 + $distance * 0.2}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best tap_net tap_arrival
  set name "sram_clock_lane$lane"
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "lane %s SRAM clock from %s at %.3f ns, registers at %.3f ns" $lane [$tap_net getName] $tap_arrival $register_latency]
}
global_connect
