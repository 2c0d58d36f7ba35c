# The incremental detailed route also reroutes nets far from the ECO's cells: it redoes
# the tapered pin connections of the clock nets with a non-default rule all over the die
# (run 27: 134 nets besides the 90 that the ECO changed). Those wires are put back as the
# signed-off database has them, wherever none of the changes that stay comes within the
# margin of theirs, so that the layout there is release 1.3's again.

# a net's wire as a list of items, each an opcode with its values, in names that both
# databases share
proc wire_items {wire} {
  set items {}
  set rects {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    switch $op {
      0 { lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend items [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend items [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend items [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend items [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend items [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend items [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      7 { lappend items [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 {
        # the decoder's rectangle has no binding, so its offsets come from the wire's data
        if {![llength $rects]} {
          set rects [wire_rects $wire]
        }
        lappend items [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend items [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      10 { lappend items [list bterm [[$decoder getBTerm] getName]] }
      11 {
        set rule [$decoder getRule]
        lappend items [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      12 { break }
      default { error "eco restore: wire opcode $op" }
    }
  }
  return $items
}

# offsets of every rectangle in a wire's encoding, in order: an opcode of 14 in the low
# five bits, and three operands after it
proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $rects
}

proc net_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [wire_items $wire]
}

proc write_items {net items} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set item [lindex $items $index]
    set values [lrange $item 1 end]
    # a path's rule follows it
    set rule {}
    set next [lindex $items [expr {$index + 1}]]
    if {[lindex $item 0] in {path junction short vwire} && [lindex $next 0] eq "rule"} {
      lassign [lrange $next 1 end] ndr layer
      set rule [[$block findNonDefaultRule $ndr] getLayerRule [$tech findLayer $layer]]
      incr index
    }
    switch [lindex $item 0] {
      path {
        lassign $values layer type
        $encoder newPath [$tech findLayer $layer] $type {*}$rule
      }
      junction {
        lassign $values junction type
        $encoder newPath [dict get $junctions $junction] $type {*}$rule
      }
      short {
        lassign $values junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
      }
      vwire {
        lassign $values junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
      }
      rule {
        error "eco restore: a rule item that follows no path"
      }
      point {
        lassign $values x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $values x y extension id
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $values name id
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "eco restore: no via $name"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $values name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        lassign $values inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end
}

# the box of the points in which two wires differ, in database units
proc change_box {old new} {
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  set old_points [lmap item $old {expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]}}]
  set new_points [lmap item $new {expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]}}]
  foreach point [concat $old_points $new_points] {
    if {[lsearch -exact $old_points $point] >= 0 && [lsearch -exact $new_points $point] >= 0} continue
    lassign $point x y
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
  }
  if {$x_low > $x_high} {
    # the same points in another order: the whole wire
    foreach point [concat $old_points $new_points] {
      lassign $point x y
      set x_low [expr {min($x_low, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set x_high [expr {max($x_high, $x)}]
      set y_high [expr {max($y_high, $y)}]
    }
  }
  return [list $x_low $y_low $x_high $y_high]
}

proc boxes_meet {first second margin} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 - $margin <= $bx1 && $bx0 - $margin <= $ax1 && $ay0 - $margin <= $by1 && $by0 - $margin <= $ay1}]
}

proc restore_far_wires {block start_file changed_names margin_um report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_block [[$start_db getChip] getBlock]

  # every routed net whose wire differs from the signed-off one
  set boxes [dict create]
  set old_items [dict create]
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set new [net_items $net]
    set start_net [$start_block findNet $name]
    if {$start_net eq "NULL"} {
      if {[llength $new]} {
        dict set boxes $name [change_box {} $new]
        lappend kept $name
      }
      continue
    }
    set old [net_items $start_net]
    if {$old eq $new} continue
    dict set boxes $name [change_box $old $new]
    dict set old_items $name $old
    if {[lsearch -exact $changed_names $name] >= 0} {
      lappend kept $name
    }
  }

  # changes next to a kept change stay too, until none is added
  set margin [expr {$margin_um * $dbu}]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name box} $boxes {
      if {[lsearch -exact $kept $name] >= 0} continue
      foreach other $kept {
        if {[boxes_meet $box [dict get $boxes $other] $margin]} {
          lappend kept $name
          set grown 1
          break
        }
      }
    }
  }

  set restored {}
  dict for {name box} $boxes {
    if {[lsearch -exact $kept $name] >= 0} continue
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    write_items $net [dict get $old_items $name]
    if {[net_items $net] ne [dict get $old_items $name]} {
      error "eco restore: $name differs from its signed-off wire after the restore"
    }
    lappend restored $name
  }
  set listing [open $report_file w]
  puts $listing "changed [dict size $boxes] kept [llength $kept] restored [llength $restored]"
  foreach name $kept {
    puts $listing "kept $name"
  }
  foreach name $restored {
    puts $listing "restored $name"
  }
  close $listing
  odb::dbDatabase_destroy $start_db
  return [list [dict size $boxes] [llength $kept] [llength $restored]]
}
