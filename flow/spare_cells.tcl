source flow/clock_regions.tcl
source flow/clock_placement.tcl

# clusters of one mix, each input on a tie cell of its own cluster
set spare_mix {
  inverter sg13g2_inv_2
  buffer sg13g2_buf_2
  delay sg13g2_dlygate4sd3_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  and sg13g2_and2_1
  or sg13g2_or2_1
  xor sg13g2_xor2_1
  xnor sg13g2_xnor2_1
  mux sg13g2_mux2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  flop sg13g2_sdfrbpq_1
  set_reset_flop sg13g2_sdfbbp_1
}
set spare_high_pins {SET_B}
set spare_tie_fanout 8
# the lattice is laid for 145 um, 5 um less than the reach of 150 um, which the spread
# of a cluster and the legalizer's moves take up
set spare_lattice_reach 145

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare cells: [$inst getName] exists before the spares are placed"
  }
}

# standard-cell regions: the lane channels and the output corridor beside the SRAMs, and
# the L above them
clock_region_geometry $sram_master $notch_x $notch_y
set core [$block getCoreArea]
set halo [um $sram_halo]
set top [dict get $clock_geometry top]
set notch_corner_x [dict get $clock_geometry notch_x]
set notch_corner_y [dict get $clock_geometry notch_y]
set regions {}
foreach channel [dict get $clock_geometry channels] {
  lassign $channel lane x0 x1
  lappend regions [list lane$lane [expr {$x0 + $halo}] [$core yMin] [expr {$x1 - $halo}] $top]
}
lappend regions [list corridor [expr {[dict get $clock_geometry last_column] + $halo}] [$core yMin] [$core xMax] $top]
lappend regions [list upper [$core xMin] [expr {$top + $halo}] [$core xMax] [$core yMax]]

# every sequential standard cell
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    lappend registers [inst_middle $inst]
  }
}
if {[llength $registers] == 0} {
  error "spare cells: no registers"
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a cluster's middle half a cluster inside its region, and out of the notch
set inset_x [um 13]
set inset_y [um 8]
proc inside_region {x y x0 y0 x1 y1} {
  global core notch_corner_x notch_corner_y inset_x inset_y
  set x [expr {min(max($x, $x0 + $inset_x), $x1 - $inset_x)}]
  set y [expr {min(max($y, $y0 + $inset_y), $y1 - $inset_y)}]
  if {$x > $notch_corner_x - $inset_x && $y > $notch_corner_y - $inset_y} {
    if {$x - $notch_corner_x < $y - $notch_corner_y} {
      set x [expr {$notch_corner_x - $inset_x}]
    } else {
      set y [expr {$notch_corner_y - $inset_y}]
    }
  }
  return [list $x $y]
}

# Staggered lattice over one region: rows of columns points at a pitch of 2a alternate
# with rows of columns + 1 points shifted by a, the rows 2 reach - a apart, so that every
# point of the region is within reach. A region narrower than a lattice row takes the
# aligned form, one column a row, where that needs fewer points.
proc spare_lattice {x0 y0 x1 y1 reach} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {max(1, int(ceil($width / (2.0 * $reach))))}]
  set a [expr {$width / (2.0 * $columns)}]
  set edge [expr {$reach - $a}]
  set best {}
  foreach form {staggered aligned} {
    set pitch [expr {$form eq "staggered" ? 2 * $reach - $a : 2 * ($reach - $a)}]
    if {$pitch <= 0} continue
    set rows [expr {$height <= 2 * $edge ? 1 : int(ceil(($height - 2 * $edge) / $pitch)) + 1}]
    foreach first {0 1} {
      set points {}
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$rows == 1 ? ($y0 + $y1) / 2.0 : $y0 + $edge + ($height - 2 * $edge) * $row / ($rows - 1)}]
        if {$form eq "staggered" && ($row + $first) % 2} {
          for {set column 0} {$column <= $columns} {incr column} {
            lappend points [list [expr {round($x0 + 2 * $a * $column)}] [expr {round($y)}]]
          }
        } else {
          for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + $a + 2 * $a * $column)}] [expr {round($y)}]]
          }
        }
      }
      if {[llength $best] == 0 || [llength $points] < [llength $best]} {
        set best $points
      }
    }
  }
  return $best
}

# lattice points and the registers in their reach
set reach [um $spare_lattice_reach]
set sites {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set points [spare_lattice $x0 $y0 $x1 $y1 $reach]
  foreach point $points {
    set point [inside_region {*}$point $x0 $y0 $x1 $y1]
    set reached {}
    set index 0
    foreach register $registers {
      if {[manhattan $point $register] <= $reach} {
        lappend reached $index
      }
      incr index
    }
    lappend sites [list $name {*}$point $reached]
  }
  puts [format "spare cells: %s, %.0f x %.0f um, %d lattice points" $name \
    [dbu_um [expr {$x1 - $x0}]] [dbu_um [expr {$y1 - $y0}]] [llength $points]]
}

# Where two regions meet, their edge rows overlap. A point goes when every register in
# its reach is in the reach of another point, the points with the fewest registers first.
set cover [dict create]
foreach site $sites {
  foreach register [lindex $site 3] {
    dict incr cover $register
  }
}
set kept {}
set dropped 0
foreach site [lsort -command {apply {{a b} {expr {[llength [lindex $a 3]] - [llength [lindex $b 3]]}}}} $sites] {
  set needed 0
  foreach register [lindex $site 3] {
    if {[dict get $cover $register] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $site
  } else {
    foreach register [lindex $site 3] {
      dict incr cover $register -1
    }
    incr dropped
  }
}
# a region left without a point keeps the one nearest its middle, so that a fix to the
# logic there (the output corridor holds repeaters and no register) finds spares nearby
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  if {[llength [lsearch -all -index 0 $kept $name]]} continue
  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set nearest {}
  foreach site $sites {
    if {[lindex $site 0] ne $name} continue
    if {[llength $nearest] == 0 || [manhattan [lrange $site 1 2] $middle] < [manhattan [lrange $nearest 1 2] $middle]} {
      set nearest $site
    }
  }
  if {[llength $nearest]} {
    lappend kept $nearest
    incr dropped -1
    puts "spare cells: $name keeps one point, with no register of its own"
  }
}
set sites [lsort -command {apply {{a b} {
  expr {[lindex $a 2] != [lindex $b 2] ? [lindex $a 2] - [lindex $b 2] : [lindex $a 1] - [lindex $b 1]}
}}} [lmap site $kept {lrange $site 0 2}]]
puts "spare cells: $dropped lattice points left out, with no register of their own"

# registers that the lattice leaves out of reach, at the edges of the notch and of the
# SRAM halos, get a cluster at the middle of their neighbours
set added 0
while {1} {
  set outside {}
  foreach register $registers {
    set covered 0
    foreach site $sites {
      if {[manhattan [lrange $site 1 2] $register] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend outside $register
    }
  }
  if {[llength $outside] == 0} break
  set first [lindex $outside 0]
  set group [lmap register $outside {expr {[manhattan $first $register] <= $reach ? $register : [continue]}}]
  lassign [free_point {*}[centroid $group] $sram_halo] x y
  lappend sites [list extra {*}[inside_region $x $y [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  puts [format "spare cells: %d registers out of reach around %.0f %.0f um" [llength $group] {*}[lmap value $first {dbu_um $value}]]
  incr added
}
puts "spare cells: [llength $sites] clusters, $added of them for registers that the lattice left out of reach"

# Cells of a cluster in rows of about 24 um around its point, and its tie cells, each with
# at most spare_tie_fanout inputs. A spare flop's clock pin is tied low, like its data and
# scan pins, and SET_B sits high.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set gates {}
set ties {}
set tie_nets {}
set kind_count [dict create]
set area 0.0
set index 0
foreach site $sites {
  lassign $site region x y
  set cells {}
  foreach {kind master} $spare_mix {
    set inst [new_cell $master spare_${index}_$kind]
    lappend cells $inst
    dict incr kind_count $master
    if {![string match *df* $master]} {
      lappend gates [$inst getName]
    }
  }
  set low_pins {}
  set high_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in $spare_high_pins} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  foreach {level pins master port} [list low $low_pins sg13g2_tielo L_LO high $high_pins sg13g2_tiehi L_HI] {
    set count [expr {int(ceil([llength $pins] / double($spare_tie_fanout)))}]
    set share [expr {$count ? int(ceil([llength $pins] / double($count))) : 0}]
    for {set tie_index 0} {$tie_index < $count} {incr tie_index} {
      set name spare_${index}_tie_${level}_$tie_index
      set tie [new_cell $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins [expr {$tie_index * $share}] [expr {($tie_index + 1) * $share - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
      lappend ties $name
      lappend tie_nets ${name}_net
      dict incr kind_count $master
    }
  }
  set row_width [um 24]
  set offset 0
  set rows [list {}]
  foreach inst $cells {
    if {$offset > $row_width} {
      lappend rows {}
      set offset 0
    }
    lset rows end [concat [lindex $rows end] [list $inst]]
    incr offset [[$inst getMaster] getWidth]
  }
  set y_start [expr {$y - [llength $rows] * $row_height / 2}]
  foreach cells_in_row $rows {
    set width [tcl::mathop::+ {*}[lmap inst $cells_in_row {[$inst getMaster] getWidth}]]
    set cell_x [expr {$x - $width / 2}]
    foreach inst $cells_in_row {
      $inst setLocation $cell_x $y_start
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
      set area [expr {$area + [dbu_um [[$inst getMaster] getWidth]] * [dbu_um [[$inst getMaster] getHeight]]}]
    }
    incr y_start $row_height
  }
  puts [format "spare cells: cluster %d (%s) at %.1f %.1f um" $index $region [dbu_um $x] [dbu_um $y]]
  incr index
}

# The clusters are legalized with the rest and then held FIRM, because the tree stage's
# legalization otherwise scattered a cluster in a lane channel over up to 95 um.
detailed_placement
set spread 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
  $inst setPlacementStatus FIRM
  lassign [inst_middle $inst] x y
  lassign [lrange [lindex $sites $index] 1 2] site_x site_y
  set spread [expr {max($spread, abs($x - $site_x) + abs($y - $site_y))}]
}
puts [format "spare cells: legalized, the farthest cell %.1f um from its cluster's point" [dbu_um $spread]]

# The gates, ties and tie nets are kept from the repairs. The flops are left free, since
# the tree builder stops at a dont_touch flop, and the spare report checks them. The
# supply pins are joined first, because odb refuses any connection on a dont_touch cell
# and later global_connect calls left 2,266 supply pins of run 33 on no net.
global_connect
set_dont_touch [get_cells $gates]
set_dont_touch [get_cells $ties]
set_dont_touch [get_nets $tie_nets]

set synthesized 0
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+sg13g2_\w+\s} $line]} {
    incr synthesized
  }
}
close $netlist
set spares [expr {[llength $sites] * [llength $spare_mix] / 2}]
dict for {master count} $kind_count {
  puts [format "spare cells: %-22s %5d" $master $count]
}
puts [format "spare cells: %d clusters, %d spare cells and %d tie cells, %.0f um2, %.2f%% of the %d synthesized cells" \
  [llength $sites] $spares [llength $ties] $area [expr {100.0 * $spares / $synthesized}] $synthesized]
