set block [ord::get_db_block]

# the fast corner's advance, about half of the slow one's from the same buffers
set sram_clock_advance_fast 0.5
# tree nets tried for each lane's SRAM clock tap
set sram_tap_candidates 8
# setup slack that a clock gate's enable keeps when the gate moves up the tree
set clock_gate_enable_margin 0.5

# a clock gate's registers beyond an SRAM pair take a clone of the gate
clone_clock_gates_by_channel $sram_master
detailed_placement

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
place_clock_buffers_off_macros $clock_buffers $sram_halo 4 $clock_fanout 150
smooth_clock_tree $clock_buffers $sram_halo 30

# a short tree can still hang more than eight branches on its root (sixteen on cfg_clk)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $clock_buffers} continue
  split_clock_net [[$inst findITerm X] getNet] $clock_fanout $master
}

# clock gates at the top of their branches, with the balancing delay below them
raise_clock_gates $clock_buffers $clock_fanout sg13g2_buf_4 $clock_gate_enable_margin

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
# late rising arrival at a pin in one corner
proc corner_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock tree: no rising arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

# mean register latency of each lane at both corners, against which the clock report
# measures the advance
set lane_latency [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $pin] -> lane]} continue
  foreach corner {slow fast} {
    dict lappend lane_latency $corner,$lane [corner_arrival $pin $corner]
  }
}
dict for {key values} $lane_latency {
  dict set lane_latency $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# distance of an advance from the middle of its window, in half widths of the window, the
# worse of the two corners
proc advance_error {slow fast} {
  global sram_clock_advance sram_clock_advance_fast
  return [expr {max(abs($slow - $sram_clock_advance), abs($fast - $sram_clock_advance_fast)) / 0.15}]
}

dict for {lane iterms} $pairs {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  # the candidates nearest the estimate are tried in turn, and the pair keeps the one whose
  # measured advance lies nearest the middle of both windows, since the estimate misses
  # the wire to a far tap (lane 2 of run 8 came 0.035 ns short on a shared tap)
  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    if {[llength [net_loads $net]] >= $clock_fanout} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    lappend ranked [list [expr {abs($arrival - $target) * 1000.0 + $distance * 0.2}] $candidate]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_candidates - 1}]]

  set name "sram_clock_lane$lane"
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set best {}
  set best_error 1e9
  foreach item $ranked {
    set candidate [lindex $item 1]
    [$buffer findITerm A] connect [lindex $candidate 0]
    estimate_parasitics -placement
    set slow 1e9
    set fast 1e9
    foreach iterm $iterms {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slow [expr {min($slow, [dict get $lane_latency slow,$lane] - [corner_arrival $pin slow])}]
      set fast [expr {min($fast, [dict get $lane_latency fast,$lane] - [corner_arrival $pin fast])}]
    }
    set error [advance_error $slow $fast]
    if {$error < $best_error} {
      set best_error $error
      set best [list {*}$candidate $slow $fast]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best tap_net tap_arrival tap_x tap_y slow fast
  [$buffer findITerm A] connect $tap_net
  puts [format "lane %s SRAM advance %.3f ns slow, %.3f ns fast" $lane $slow $fast]
  puts [format "lane %s SRAM clock from %s at %.3f ns, registers at %.3f ns" $lane [$tap_net getName] $tap_arrival $register_latency]
}
global_connect
