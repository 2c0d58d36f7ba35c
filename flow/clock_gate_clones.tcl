# Clock gates cloned where their registers stand on both sides of an SRAM pair.
#
# The lanes' SRAMs stand in columns along the south edge, and each lane's logic lies in
# the channel between its two columns. A few registers of a lane's gated clock sit in the
# next lane's channel, beside the logic that they feed (run 20: nine of lane 2's pipeline
# registers in lane 1's channel, seven of lane 1's in lane 0's). The tree builder then
# hangs both channels on one branch, whose wires go round the SRAM pair between them, and
# the registers behind such a crossing were clocked up to 1.2 ns after the mean (run 20's
# extracted clock spread: 1.659 ns at the slow corner). Before the tree is built, each
# clock gate keeps the registers of the channel that holds most of its own, and those
# above the SRAMs, which it reaches without a crossing; the registers in every other
# channel get a clone of the gate, on the same clock, enable and test enable, placed among
# them. A clone gates the same registers with the same enable, so the gated clock that
# each register sees is unchanged.

# the channel of a point below the SRAMs' top edge, counted from the west by the SRAM
# columns west of it, or "top" above them
proc sram_channel {x y columns top} {
  if {$y > $top} {
    return top
  }
  set channel 0
  foreach column $columns {
    if {$x >= [lindex $column 1]} {
      incr channel
    }
  }
  return $channel
}

proc clone_clock_gates_by_channel {sram_master} {
  set block [ord::get_db_block]
  set columns {}
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    set top [expr {max($top, [$box yMax])}]
  }
  if {[llength $columns] == 0} {
    error "clock gate clones: no SRAMs"
  }
  set columns [lsort -integer -index 0 $columns]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set cloned 0
  set moved 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set by_channel [dict create]
    set plain 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [[$inst getMaster] getName]] \
        || [[$inst getMaster] isBlock]} {
        set plain 0
        break
      }
      lassign [$inst getLocation] x y
      dict lappend by_channel [sram_channel $x $y $columns $top] $iterm
    }
    if {!$plain} {
      puts "clock gate clones: [$gate getName] clocks more than registers, left alone"
      continue
    }
    set channels [lsearch -all -inline -not [dict keys $by_channel] top]
    if {[llength $channels] < 2} continue
    set main [lindex [lsort -integer -decreasing -index 1 [lmap channel $channels {
      list $channel [llength [dict get $by_channel $channel]]
    }]] 0 0]
    foreach channel $channels {
      if {$channel == $main} continue
      set iterms [dict get $by_channel $channel]
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_channel$channel"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_channel$channel"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x [expr {$ix / [llength $iterms]}]
        incr y [expr {$iy / [llength $iterms]}]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      puts "clock gate clones: [$gate getName] (channel $main) hands [llength $iterms] registers in channel $channel to [$clone getName]"
      incr cloned
      incr moved [llength $iterms]
    }
  }
  global_connect
  puts "clock gate clones: $cloned clones, $moved registers moved to them"
}
