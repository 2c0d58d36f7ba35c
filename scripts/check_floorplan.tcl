source flow/dfe/setup.tcl
source flow/libraries.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_global.odb"}]
read_db $database
read_constraints $sdc_func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# outline: the die is an L with the notch at the northeast
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [list [$point getX] [$point getY]]
}
set points [lsort -unique $points]
set notch_x $die_x1
set notch_y $die_y1
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $die_x1} { set notch_x $x }
  if {$y > 0 && $y < $die_y1} { set notch_y $y }
}
set is_l [expr {[llength $points] == 6 && $notch_x < $die_x1 && $notch_y < $die_y1}]
judge outline $is_l [format "die %.1f x %.1f um, notch corner (%.1f, %.1f)" [microns $die_x1] [microns $die_y1] [microns $notch_x] [microns $notch_y]]
set width_share [expr {1.0 - double($notch_x) / $die_x1}]
set height_share [expr {1.0 - double($notch_y) / $die_y1}]
judge notch_size [expr {abs($width_share - $notch_width_share) < 0.01 && abs($height_share - $notch_height_share) < 0.01}] \
  [format "%.3f of the width by %.3f of the height" $width_share $height_share]

# utilization over the L-shaped core. Global placement comes before timing repair, the
# clock tree and the antenna diodes, which grew the cell area by about 19% in run 5, so the
# placed cells may fill the L to between 44% and 52% for a final 52%.
set core [$block getCoreArea]
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns [expr {[$core xMax] - $notch_x + $margin_x}]] * [microns [expr {[$core yMax] - $notch_y + $margin_y}]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set measured [expr {$cell_area / $core_area}]
judge utilization [expr {$measured >= $utilization - 0.08 && $measured <= $utilization}] [format "%.1f%% of %.0f um2 at global placement (final target %.0f%%, 8 points of growth allowed)" [expr {100 * $measured}] $core_area [expr {100 * $utilization}]]

# notch keep-outs on every routing layer and for placement
set notch [list $notch_x $notch_y $die_x1 $die_y1]
proc covers_notch {box} {
  lassign $::notch x0 y0 x1 y1
  return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers_notch [$obstruction getBBox]]} { set found 1 }
  }
  if {!$found} { lappend missing [$layer getName] }
}
judge notch_routing [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "no obstruction on $missing" : "obstructions on every routing layer"}]
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_notch [$blockage getBBox]]} { set blocked 1 }
}
judge notch_placement $blocked "placement blockage over the notch"
# pins by interface
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} { return [list west $x $y] }
  if {[$box yMin] == 0} { return [list south $x $y] }
  if {[$box xMax] == $::notch_x && $y > $::notch_y} { return [list notch_west $x $y] }
  if {[$box yMax] == $::notch_y && $x > $::notch_x} { return [list notch_south $x $y] }
  return [list elsewhere $x $y]
}
set near_corner [expr {150 * $dbu}]
foreach {group patterns side} {
  sample {smp_*} notch_west
  error {err_*} notch_south
  symbol {sym_*} south
  register {reg_*} west
  clock_reset {clk rst_n cfg_clk cfg_rst_n} west
  test {test_mode scan_en scan_in* scan_out*} west
} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    incr count
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_side $bterm] found x y
    set ok [expr {$found eq $side}]
    if {$side eq "notch_west" && $y - $notch_y > $near_corner} { set ok 0 }
    if {$side eq "notch_south" && $x - $notch_x > $near_corner} { set ok 0 }
    if {$side eq "south" && $x < $die_x1 / 2} { set ok 0 }
    if {!$ok} { lappend wrong "$name ($found)" }
  }
  judge pins_$group [expr {$count > 0 && [llength $wrong] == 0}] "$count pins on $side, misplaced: [lrange $wrong 0 4]"
}

# SRAMs stand upright in pairs, pin edges facing the lane channel, lane 0 at the east
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west [expr {$x - [$box xMin]}]
  set east [expr {[$box xMax] - $x}]
  set south [expr {$y - [$box yMin]}]
  set north [expr {[$box yMax] - $y}]
  set nearest [lindex [lsort -integer -index 1 [list [list west $west] [list east $east] [list south $south] [list north $north]]] 0 0]
  return $nearest
}
set lanes [dict create]
foreach inst $srams {
  regexp {\[(\d+)\\?\]} [$inst getName] -> lane
  dict lappend lanes $lane $inst
}
judge sram_count [expr {[llength $srams] > 0 && [llength $srams] == 2 * [dict size $lanes]}] "[llength $srams] SRAMs in [dict size $lanes] lanes"
set lane_x {}
dict for {lane pair} $lanes {
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  foreach inst $pair facing {east west} {
    set box [$inst getBBox]
    set upright [expr {[$box getDY] > [$box getDX]}]
    set edge [pin_edge $inst]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] >= [$core xMin] && [$box yMin] == [$core yMin]}]
    judge sram_[$inst getName] [expr {[llength $pair] == 2 && $upright && $edge eq $facing && $placed}] \
      "[$inst getOrient], pins $edge (want $facing), at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getPlacementStatus]"
    dict lappend lane_x $lane [$box xMin]
  }
}
set order [lsort -integer [dict keys $lane_x]]
set east_to_west 1
for {set index 1} {$index < [llength $order]} {incr index} {
  set here [tcl::mathfunc::min {*}[dict get $lane_x [lindex $order $index]]]
  set before [tcl::mathfunc::min {*}[dict get $lane_x [lindex $order [expr {$index - 1}]]]]
  if {$here >= $before} { set east_to_west 0 }
}
judge lane_order $east_to_west "lanes $order run from east to west"
# lane registers and gates in the channel between their own SRAMs
set named [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} continue
  if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict lappend named $lane [lindex [$inst getLocation] 0]
  }
}
dict for {lane pair} $lanes {
  set boxes [lsort -integer -index 0 [lmap inst $pair {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  set x0 [lindex $boxes 0 1]
  set x1 [lindex $boxes end 0]
  set xs [expr {[dict exists $named $lane] ? [dict get $named $lane] : {}}]
  set inside [llength [lmap x $xs {expr {$x >= $x0 && $x < $x1 ? 1 : [continue]}}]]
  judge lane_${lane}_channel [expr {[llength $xs] > 0 && $inside >= 0.9 * [llength $xs]}] \
    [format "%d of %d named cells between x %.1f and %.1f um" $inside [llength $xs] [microns $x0] [microns $x1]]
}

set overlaps 0
foreach first $srams {
  foreach second $srams {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
  }
}
judge sram_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# scan chains: eight, each on one clock, none ending on a synchronizer's first stage
proc clock_of {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  return [lmap clock $clocks {get_name $clock}]
}
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
      lappend found {*}[next_flops [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_total }
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  while {$net ne "NULL"} {
    set next [next_flops $net]
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {[lsearch -exact $flops $flop] >= 0} break
    lappend flops $flop
    lappend clocks {*}[clock_of $flop]
    set net [[$flop findITerm Q] getNet]
  }
  set reaches_out 0
  if {$net ne "NULL"} {
    foreach candidate [$net getBTerms] {
      if {[$candidate getName] eq "scan_out\[$chain\]"} { set reaches_out 1 }
    }
  }
  set clocks [lsort -unique $clocks]
  set want [expr {$chain < 7 ? "core_clk" : "cfg_clk"}]
  set last_is_first_stage 0
  if {[llength $flops]} {
    set last [lindex $flops end]
    set net [[$last findITerm D] getNet]

    # back through inverters and buffers, since a source that resets to one is inverted
    while {$net ne "NULL"} {
      set next "NULL"
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[regexp {^sg13g2_(inv|buf)_} [[$source getMaster] getName]]} {
          set next [[$source findITerm A] getNet]
        } elseif {[$source findITerm SCD] ne "NULL" && [clock_of $source] ne [clock_of $last]} {
          set last_is_first_stage 1
        }
      }
      set net $next
    }
  }
  incr stitched [llength $flops]
  judge scan_chain_$chain [expr {[llength $flops] > 0 && $reaches_out && $clocks eq $want && !$last_is_first_stage}] \
    "[llength $flops] flops, clocks {$clocks}, reaches scan_out: $reaches_out, ends on a first stage: $last_is_first_stage"
}
judge scan_coverage [expr {$stitched == $scan_total}] "$stitched of $scan_total scan flops in chains"

# routing layers: signals on Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 left to the chip
judge signal_layers [expr {$min_signal_layer eq "Metal2" && $max_signal_layer eq "Metal5"}] "flow routes signals on $min_signal_layer to $max_signal_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5}) || ($supply && $layer ne "TopMetal1")} {
        lappend high_pins "[$bterm getName] $layer"
      }
    }
  }
}
judge pin_layers [expr {[llength $high_pins] == 0}] "signal pins on Metal2 to Metal5, supply pins on TopMetal1; off: [lrange $high_pins 0 4]"
set top_shapes 0
set top_metal2 [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} { incr top_shapes }
    }
  }
}
judge top_layers [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
