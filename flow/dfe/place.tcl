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

# the tie cells of the SRAMs' pins (flow/sram_ties.tcl) drift across the SRAM when the
# channel is full, so each is set beside the middle one of its pins and held with the lanes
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
