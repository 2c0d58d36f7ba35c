read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# The GUI draws the selection in yellow and wider than a highlight, so the clock top level
# is selected and no unit takes yellow.
set colours {green yellow cyan magenta red "dark green" "dark magenta" blue orange purple lime
  teal pink brown indigo turquoise}
set lane_groups {0 8 2 9}
array set unit_group {
  u_lanes 3 u_feedback 4 u_slicer 12 u_error 12 u_quantizer 12 u_output 15
  u_input 7 u_stall 7 u_regfile 10
}
array set group_title {
  3 "lane sum" 4 "feedback section" 12 "slicer and error" 15 "output stage"
  7 "input stage and stall control" 10 "register file"
}

# units by instance name
array set unit {}
array set sequential {}
set cells {}
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *antenna* [$master getName]]} continue
  set id [$inst getId]
  lappend cells $inst
  if {[$master isBlock]} {
    incr srams
  }
  set sequential($id) [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
  set name [$inst getName]
  if {[regexp {^u_lanes\.g_lane\\\[([0-9]+)\\\]} $name -> lane]} {
    set unit($id) lane$lane
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> top] && [info exists unit_group($top)]} {
    set unit($id) $top
  }
}
set named [array size unit]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# data inputs, without clock, reset and scan enable
array set fanin {}
foreach inst $cells {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {RESET_B SET_B SCE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set source [driver $net]
    if {$source ne "NULL"} {
      lappend drivers $source
    }
  }
  set fanin([$inst getId]) $drivers
}

# Synthesis keeps unit names on registers only, and a register that drives a net of the
# top level takes that net's name. Such a register takes the unit of the clock gate above
# it, and the configuration clock belongs to the register file.
proc clock_source {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      set source [driver $net]
      if {$source eq "NULL"} {
        set ports [$net getBTerms]
        return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : ""}]
      }
      if {[string match *lgcp* [[$source getMaster] getName]]} {
        return $source
      }
      set net NULL
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
          break
        }
      }
    }
  }
  return ""
}
set ungated {}
foreach inst $cells {
  set id [$inst getId]
  if {!$sequential($id) || [info exists unit($id)]} continue
  set source [clock_source $inst]
  if {$source eq "port cfg_clk"} {
    set unit($id) u_regfile
  } elseif {$source ne "" && ![string match "port *" $source] && [info exists unit([$source getId])]} {
    set unit($id) $unit([$source getId])
  } else {
    lappend ungated $inst
  }
}

# Logic takes the unit of the nearest register that it feeds, breadth first from all
# registers at once. An ungated register without a unit takes the unit of most of its
# inputs.
proc spread {} {
  global unit sequential fanin
  set queue {}
  foreach id [lsort -integer [array names sequential]] {
    if {$sequential($id) && [info exists unit($id)]} {
      lappend queue $id
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set id [lindex $queue $index]
    foreach source $fanin($id) {
      set source_id [$source getId]
      if {![info exists sequential($source_id)] || $sequential($source_id)} continue
      if {[info exists unit($source_id)]} continue
      set unit($source_id) $unit($id)
      lappend queue $source_id
    }
  }
}
spread
foreach inst $ungated {
  set votes {}
  foreach source $fanin([$inst getId]) {
    if {[info exists unit([$source getId])]} {
      dict incr votes $unit([$source getId])
    }
  }
  if {[dict size $votes]} {
    set unit([$inst getId]) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
}
spread

# cells that feed no register, such as port buffers, take the unit of their drivers
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach inst $cells {
    set id [$inst getId]
    if {[info exists unit($id)]} continue
    foreach source $fanin($id) {
      if {[info exists unit([$source getId])]} {
        set unit($id) $unit([$source getId])
        incr changed
        break
      }
    }
  }
  if {$changed == 0} break
}

# highlight groups
array set members {}
array set found {}
set coloured 0
foreach inst $cells {
  set id [$inst getId]
  if {![info exists unit($id)] || [[$inst getMaster] isBlock]} continue
  if {[regexp {^lane([0-9]+)$} $unit($id) -> lane]} {
    if {$lane >= [llength $lane_groups]} {
      error "picture: no colour left for lane $lane"
    }
    set group [lindex $lane_groups $lane]
    set group_title($group) "lane $lane"
  } else {
    set group $unit_group($unit($id))
  }
  gui::highlight_inst [$inst getName] $group
  incr members($group)
  incr found($unit($id))
  incr coloured
}
# spare cells and their tie cells, by name
set spare_group 13
set group_title($spare_group) "spare cells"
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] $spare_group
    incr members($spare_group)
  }
}
if {![info exists found(lane0)]} {
  error "picture: no cell carries a lane's name, so the units can't be told apart"
}
foreach top [lsort [array names unit_group]] {
  if {![info exists found($top)]} {
    error "picture: no cell of $top found"
  }
}
puts "picture: $named cells named by unit, $coloured of [expr {[llength $cells] - $srams}] standard cells coloured"
set lines {}
foreach group [array names members] {
  lappend lines [format "picture: %-30s %-10s %6d cells" $group_title($group) [lindex $colours $group] $members($group)]
}
puts [join [lsort $lines] \n]
puts [format "picture: %-30s %-10s %6d macros" SRAMs outline $srams]

# clock top level
set clock_nets {}
set clock_port [$block findBTerm clk]
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
  lappend clock_nets [[$clock_port getNet] getName]
}
foreach inst [$block getInsts] {
  if {![string match clock_top_* [$inst getName]] && ![string match clock_tap_* [$inst getName]]} continue
  gui::selection_add_inst [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend clock_nets [[$iterm getNet] getName]
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
foreach net $clock_nets {
  gui::selection_add_net $net
}
puts [format "picture: %-30s %-10s %6d nets" "clock top level" [lindex $colours 1] [llength $clock_nets]]

# Highlights and the selection are drawn with every standard cell hidden, so cells
# without a unit (clock tree, scan and reset fanout) are left out with fill and routing.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 720}]
save_image -area $area -width $width [file normalize $::env(PICTURE)]
puts "picture: [file normalize $::env(PICTURE)], $width pixels wide, [file size $::env(PICTURE)] bytes"
