# decap masters and their capacitance in fF at 1.2 V (specification, Decoupling)
set decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}

# decap needed in nF, and its cap as a share of the free sites
set decap_target 2.91
set decap_share 0.50

proc is_decap {master} {
  return [dict exists $::decap_cells [$master getName]]
}

# Free intervals of every row in sites, as {row first_site last_site_plus_one}. Fill counts
# as free, and decap too where decap_free is set. Other cells, macros and hard blockages
# are taken.
proc decap_free_gaps {{decap_free 0}} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && ($decap_free || ![is_decap $master])} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tall {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set count [$row getSiteCount]
    set intervals {}
    set boxes [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
    foreach other $tall {
      lassign $other bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        lappend boxes $other
      }
    }
    foreach other $boxes {
      lassign $other bx0 by0 bx1 by1
      set first [expr {max(0, ($bx0 - $x0) / $site)}]
      set last [expr {min($count, ($bx1 - $x0 + $site - 1) / $site)}]
      if {$last > $first} {
        lappend intervals [list $first $last]
      }
    }
    set position 0
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval first last
      if {$first > $position} {
        lappend gaps [list $row $position $first]
      }
      set position [expr {max($position, $last)}]
    }
    if {$position < $count} {
      lappend gaps [list $row $position $count]
    }
  }
  return $gaps
}

# Decap into the free rows up to the target (nF) or the share of free sites, whichever is less.
# Each gap takes its part of the decap in one run from a site clear of its west end, so that
# the rest of the gap stays free in one piece. Spread along the gap, the decap left holes of
# three to seven sites, and 37 of the ECO stage's hold cells of eight and nine sites found
# no room within 500 sites (DPL-0036, run 33).
proc insert_decap_cells {target share} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set margin 1
  set large [lindex $::decap_cells 0]
  set small [lindex $::decap_cells 2]
  set large_master [$db findMaster $large]
  set small_master [$db findMaster $small]

  set gaps [decap_free_gaps]
  set free_sites 0
  set usable_sites 0
  foreach gap $gaps {
    lassign $gap row first last
    incr free_sites [expr {$last - $first}]
    incr usable_sites [expr {max(0, $last - $first - 2 * $margin)}]
  }
  set site [[[lindex $gaps 0 0] getSite] getWidth]
  set large_sites [expr {[$large_master getWidth] / $site}]
  set small_sites [expr {[$small_master getWidth] / $site}]
  set site_cap [expr {[dict get $::decap_cells $large] / $large_sites}]
  set wanted [expr {min(1e6 * $target / $site_cap, $share * $free_sites)}]
  set fraction [expr {min(1.0, $wanted / double($usable_sites))}]

  set carry 0.0
  set index 0
  foreach gap $gaps {
    lassign $gap row first last
    set usable [expr {$last - $first - 2 * $margin}]
    if {$usable < $small_sites} continue
    set want [expr {$fraction * $usable + $carry}]
    set cells {}
    set width 0
    while {$want - $width >= $large_sites && $width + $large_sites <= $usable} {
      lappend cells $large_master
      incr width $large_sites
    }
    if {$want - $width >= $small_sites && $width + $small_sites <= $usable} {
      lappend cells $small_master
      incr width $small_sites
    }
    set carry [expr {$want - $width}]
    if {[llength $cells] == 0} continue

    set position [expr {$first + $margin}]
    set origin [lindex [$row getOrigin] 0]
    set y [lindex [$row getOrigin] 1]
    foreach master $cells {
      while {[$block findInst "DECAP_[incr index]"] ne "NULL"} {}
      set inst [odb::dbInst_create $block $master "DECAP_$index"]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$origin + $position * $site}] $y
      $inst setPlacementStatus LOCKED
      incr position [expr {[$master getWidth] / $site}]
    }
  }

  set count [count_decap]
  puts [format "decap: %s, %.3f nF, %.1f%% of %d free sites (target %.2f nF, share %.0f%%)" \
    [join [lmap {name number} [dict get $count masters] {string cat "$number $name"}] ", "] \
    [expr {[dict get $count cap] / 1e6}] [expr {100.0 * [dict get $count sites] / $free_sites}] $free_sites \
    $target [expr {100.0 * $share}]]
  return $count
}

# decap instances that overlap the box (database units) go, and their number is returned
proc clear_decap {x0 y0 x1 y1} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_decap [$inst getMaster]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# count by master, capacitance in fF, sites taken, and the instances not LOCKED
proc count_decap {} {
  set masters [dict create]
  foreach {name cap} $::decap_cells {
    dict set masters $name 0
  }
  set cap 0.0
  set sites 0
  set unlocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_decap $master]} continue
    dict incr masters [$master getName]
    set cap [expr {$cap + [dict get $::decap_cells [$master getName]]}]
    incr sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend unlocked [$inst getName]
    }
  }
  return [dict create masters $masters cap $cap sites $sites unlocked $unlocked]
}

# each cell to the nearest run of free or decap sites that holds it, the decap there removed
proc place_over_decap {cells} {
  set removed 0
  foreach inst $cells {
    $inst setPlacementStatus UNPLACED
  }
  set gaps [decap_free_gaps 1]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance 1e18
    set index 0
    foreach gap $gaps {
      lassign $gap row first last
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] origin row_y
      set sites [expr {($width + $site - 1) / $site}]
      if {$last - $first >= $sites} {
        set position [expr {min(max(($x - $origin) / $site, $first), $last - $sites)}]
        set distance [expr {abs($origin + $position * $site - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $position $sites]
        }
      }
      incr index
    }
    if {[llength $best] == 0} {
      error "eco: no run of free or decap sites for [$inst getName]"
    }
    lassign $best index position sites
    lassign [lindex $gaps $index] row first last
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin row_y
    set x0 [expr {$origin + $position * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus PLACED
    incr removed [clear_decap $x0 $row_y [expr {$x0 + $sites * $site}] [expr {$row_y + [[$row getBBox] dy]}]]
    set gaps [lreplace $gaps $index $index [list $row $first $position] [list $row [expr {$position + $sites}] $last]]
  }
  return $removed
}
