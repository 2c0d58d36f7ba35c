# Antenna diodes at the SRAMs' edges. The SRAM abstract gives its pins' antenna areas at
# Metal2, but the GDS holds more of the macro's own metal and gates than that, and the
# driver of an SRAM output joins its net only through the macro's metal. check_antennas
# therefore passes nets that break the kit's rule in the GDS, whichever net a new route
# happens to lengthen. So every SRAM input on a net that a logic or clock cell drives
# gets an sg13g2_antennanp beside its pin, and every cell input that an SRAM output
# drives gets one beside that cell. An input on a tie cell's net is left alone: its tie
# cell stands within a few microns of it (the floorplan's shared ties), and the tie
# cell's own diffusion joins the net there.

set sram_diode_master sg13g2_antennanp
set sram_diode_ties {sg13g2_tiehi sg13g2_tielo}
# a diode farther than this from its pin does not count as beside it: the SRAM halo is
# 10 um and the legalizer moves a diode a few rows at most
set sram_diode_reach_um 40.0

proc sram_diode_is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc sram_diode_middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins that need a diode beside them: each as a list of the pin's iterm, the point to
# put a diode at, and whether a diode already stands within reach of it on its net.
# SRAM inputs whose net has no driver are an error, since no tie or cell then holds them.
proc sram_diode_pins {sram_master} {
  global sram_diode_ties sram_diode_reach_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($sram_diode_reach_um * $dbu)}]
  set pins {}
  set srams 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    incr srams
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
        if {$driver eq "" && [llength [$net getBTerms]] == 0} {
          error "sram diodes: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which nothing drives"
        }
        if {[lsearch -exact $sram_diode_ties $driver] >= 0} continue
        lappend pins [list $iterm [sram_diode_outside $box [$iterm getBBox]]]
      } else {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal] || [sram_diode_is_diode $load]} continue
          if {[[[$load getInst] getMaster] getName] eq $sram_master} continue
          lappend pins [list $load [sram_diode_middle [$load getBBox]]]
        }
      }
    }
  }
  if {$srams == 0} {
    error "sram diodes: no instance of $sram_master"
  }
  set result {}
  foreach item $pins {
    lassign $item iterm point
    lassign [sram_diode_middle [$iterm getBBox]] x y
    set beside 0
    foreach other [[$iterm getNet] getITerms] {
      if {![sram_diode_is_diode $other]} continue
      lassign [sram_diode_middle [$other getBBox]] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        set beside 1
        break
      }
    }
    lappend result [list $iterm $point $beside]
  }
  return $result
}

# a point just outside the SRAM's halo, across the edge that the pin lies on
proc sram_diode_outside {box pin} {
  global sram_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round(($sram_halo + 2.0) * $dbu)}]
  lassign [sram_diode_middle $pin] x y
  set distances [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $distances] 0] 1 2]
}

proc sram_diode_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Free sites for cells of a width, nearest to a point, among the rows' sites that no fixed,
# firm or locked cell, and no site taken before, covers. Returns the lower-left corner and
# the row's orientation, which the cell must take so that its rails meet the row's: the
# legalizer does not turn a LOCKED cell.
# Placed cells do not block: the legalizer moves them off the reserved sites.
proc sram_diode_blocked_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list $row [$row getBBox] {}]
  }
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0} continue
    set box [$inst getBBox]
    dict lappend blocked [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  set result {}
  foreach item $rows {
    lassign $item row box
    set intervals {}
    dict for {span list} $blocked {
      lassign $span low high
      if {$low < [$box yMax] && $high > [$box yMin]} {
        foreach interval $list {
          lassign $interval left right
          if {$left < [$box xMax] && $right > [$box xMin]} {
            lappend intervals $interval
          }
        }
      }
    }
    lappend result [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] $intervals]
  }
  return $result
}

proc sram_diode_site {rows_name x y width} {
  upvar $rows_name rows
  set best {}
  set best_distance 1e18
  set order [lsort -real -index 0 [lmap item $rows {
    list [expr {abs(([lindex $item 2] + [lindex $item 4]) / 2.0 - $y)}] [incr index]
  }]]
  set index -1
  foreach entry $order {
    lassign $entry vertical number
    if {$vertical >= $best_distance} break
    lassign [lindex $rows [expr {$number - 1}]] row left bottom right top site intervals
    set want [expr {$x - $width / 2}]
    set first [expr {$left + max(0, ($want - $left) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set found ""
      foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$candidate < $left || $candidate + $width > $right} continue
        set free 1
        foreach interval $intervals {
          lassign $interval low high
          if {$low < $candidate + $width && $high > $candidate} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set distance [expr {$vertical + abs($found - $want)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list [expr {$number - 1}] $found $bottom]
        }
        break
      }
      if {$vertical + $step * $site >= $best_distance} break
    }
  }
  if {[llength $best] == 0} {
    error "sram diodes: no free sites near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign $best number found bottom
  set item [lindex $rows $number]
  lset rows $number 6 [concat [lindex $item 6] [list [list $found [expr {$found + $width}]]]]
  return [list $found $bottom [[lindex $item 0] getOrient]]
}

# Puts a diode beside each pin that has none and returns the new diodes. With reserve, each
# diode takes free sites nearest its point and is LOCKED there, so that the caller's
# legalization moves the placed cells off them; the caller sets them PLACED afterwards.
# Without it, the diode stands at its point for the caller to legalize.
proc place_sram_diodes {sram_master prefix {reserve 0}} {
  global sram_diode_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $sram_diode_master]
  if {$master eq "NULL"} {
    error "sram diodes: no master $sram_diode_master"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$reserve} {
    set rows [sram_diode_blocked_rows]
  }
  set diodes {}
  set number 0
  set present 0
  foreach item [sram_diode_pins $sram_master] {
    lassign $item iterm point beside
    if {$beside} {
      incr present
      continue
    }
    while {[$block findInst ${prefix}_$number] ne "NULL"} {
      incr number
    }
    lassign $point x y
    set diode [odb::dbInst_create $block $master ${prefix}_$number]
    if {$reserve} {
      lassign [sram_diode_site rows $x $y $width] x y orient
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus LOCKED
    } else {
      set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
    [$diode findITerm A] connect [$iterm getNet]
    lappend diodes $diode
  }
  puts "sram diodes: [llength $diodes] placed, $present pins already had one beside them"
  return $diodes
}
