set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the placer drags every lane about a channel east, toward the input stage and the notch
# pins. Each lane's named cells (registers and clock gates) are spread evenly over the
# channel between its SRAMs in their east-west order, and held there while the rest is
# placed again.
set channels [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  dict lappend channels $lane [$inst getBBox]
}
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} continue
  if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}

set margin [expr {round($sram_halo * $dbu)}]
dict for {lane boxes} $channels {
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] west east
  set x0 [expr {[$west xMax] + $margin}]
  set x1 [expr {[$east xMin] - $margin}]
  set y0 [$west yMin]
  set y1 [$west yMax]
  set cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $lane_cells $lane]]
  set count [llength $cells]
  set rank 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$x0 + round(double($rank) / max(1, $count - 1) * ($x1 - $x0 - $width))}]
    set y [expr {min(max($y, $y0), $y1 - $height)}]
    $inst setLocation $x $y
    incr rank
  }
  puts [format "lane %s: %d cells pressed into x %.1f to %.1f um" $lane [llength $cells] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

# repair_tie_fanout gives each of the SRAMs' unused pins (BIST, byte masks, delay) a tie
# cell of its own: about 1,600 cells and 11,600 um2 in run 13, a point of 53.03%
# utilization against the 52% target. Neighbouring pins of one SRAM side that take the
# same constant share one tie cell, up to the fanout limit and within tie_span.
set tie_span [expr {round(30.0 * $dbu)}]
# Liberty's fanout limit
set tie_fanout 8
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "place: [$inst getName] has no output"
}
proc net_loads {net driver} {
  return [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
}
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  set output [output_iterm $inst]
  set loads [net_loads [$output getNet] $output]
  if {[llength $loads] != 1} continue
  set sram [[lindex $loads 0] getInst]
  if {[[$sram getMaster] getName] ne $sram_master} continue
  set pin [[lindex $loads 0] getBBox]
  set side [expr {[$pin xMin] > ([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2 ? "east" : "west"}]
  dict lappend tie_groups [list [$sram getName] [$master getName] $side] \
    [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst [lindex $loads 0]]
}
set ties_before 0
set ties_removed 0
dict for {key members} $tie_groups {
  set keeper_net ""
  foreach member [lsort -integer -index 0 $members] {
    lassign $member y inst load
    incr ties_before
    if {$keeper_net eq "" || $shared == $tie_fanout || $y - $first_y > $tie_span} {
      set keeper_net [[output_iterm $inst] getNet]
      set shared 1
      set first_y $y
      continue
    }
    set net [$load getNet]
    $load disconnect
    $load connect $keeper_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr shared
    incr ties_removed
  }
}
puts "$ties_removed of $ties_before SRAM tie cells removed, their pins share a neighbour's tie cell"

# the tie cells drift across the SRAM when the channel is full, so each is set beside the
# middle one of its pins and held with the lanes
set held {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [output_iterm $inst]
  set loads [net_loads [$output getNet] $output]
  if {[llength $loads] == 0} continue
  set srams [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
  if {[llength $srams] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $sram_master} continue
  set by_y [lsort -integer -index 0 [lmap iterm $loads {list [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}] $iterm}]]
  set middle [lindex $by_y [expr {[llength $by_y] / 2}] 1]
  set pin [$middle getBBox]
  set macro [[$middle getInst] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] > ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMax] + $margin}]
  } else {
    set x [expr {[$macro xMin] - $margin - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x $y
  lappend held $inst
}
puts "[llength $held] SRAM tie cells set beside their pins"
dict set lane_cells ties $held

detailed_placement
dict for {lane cells} $lane_cells {
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}
global_placement -density $placement_density -skip_initial_place

dict for {lane cells} $lane_cells {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
