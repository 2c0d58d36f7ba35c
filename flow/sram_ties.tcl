# The SRAMs' unused pins (BIST, byte masks, delay) take constants. repair_tie_fanout gives
# each load a tie cell of its own: about 1,600 cells and 11,600 um2 in run 13, a point of
# its 53.03% utilization against the 52% target. Before it runs, the SRAM pins on one
# side of one SRAM that take the same constant are moved, eight at most (Liberty's fanout
# limit) within a span, onto a tie cell of their own, which repair_tie_fanout leaves
# alone (dont_touch) and placement sets beside the middle one of its pins. No cell is
# deleted here: deleting the extra ties after repair_tie_fanout corrupted the instance
# table, so that the next repair_design never finished (run 16). A net does not take its
# tie cell's name, since the Verilog netlist cannot declare both.
proc share_sram_ties {sram_master tie_cells fanout span_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set created {}
  set moved 0
  foreach tie $tie_cells {
    lassign $tie master_name port
    set master [[ord::get_db] findMaster $master_name]
    set groups [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      set output [$inst findITerm $port]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {$load eq $output} continue
        set sram [$load getInst]
        if {[[$sram getMaster] getName] ne $sram_master} continue
        set pin [$load getBBox]
        set box [$sram getBBox]
        set side [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
        dict lappend groups [list [$sram getName] $side] [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $load]
      }
    }
    dict for {key members} $groups {
      set net "NULL"
      foreach member [lsort -integer -index 0 $members] {
        lassign $member y load
        if {$net eq "NULL" || $count == $fanout || $y - $first_y > $span} {
          set name "sram_tie_[llength $created]"
          set inst [odb::dbInst_create $block $master $name]
          set net [odb::dbNet_create $block "${name}_net"]
          [$inst findITerm $port] connect $net
          lappend created "${name}_net"
          set count 0
          set first_y $y
        }
        $load disconnect
        $load connect $net
        incr count
        incr moved
      }
    }
  }
  if {[llength $created] == 0} {
    error "sram ties: no SRAM pin takes a constant"
  }
  set_dont_touch [get_nets $created]
  puts "sram ties: $moved SRAM pins share [llength $created] tie cells"
  return $created
}
