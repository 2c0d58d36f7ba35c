source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/dfe/repair.tcl
source flow/decap.tcl

read_db $build/5_2_taps.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_estimate_rc
set_dont_use $dont_use

# extracted timing of the routed database, from the stage's extraction session
read_corner_spefs $build/5_2_taps.spef
unset_case_analysis [get_ports scan_en]
set hold_slack [worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [worst_slack -max]
puts [format "eco: routed worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
report_tns -digits 3 > $build/reports/5_3_eco_before.txt
report_worst_slack -max -digits 3 >> $build/reports/5_3_eco_before.txt
report_worst_slack -min -digits 3 >> $build/reports/5_3_eco_before.txt

# cells and places before the round, to find the nets whose pins change
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# repair_timing -hold can leave endpoints that it does not mend (RSZ-0064; in run 8 it
# placed no buffer for 152 of them). Each endpoint still short of hold gets a delay cell
# in front of its own pin, where its setup slack has room for the cell's slow-corner delay.
proc mend_hold_endpoints {} {
  set mended 0
  set skipped 0
  # the paths go stale at the first edit, so their endpoints are read first
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach item $endpoints {
    lassign $item pin hold
    set setup [get_property $pin slack_max]
    set cell [expr {$hold > -0.1 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
    if {$setup < 1.0} {
      puts [format "eco: %s keeps %.3f ns of hold, with %.3f ns of setup" [get_full_name $pin] $hold $setup]
      incr skipped
      continue
    }
    incr mended
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "hold_mend_$mended" -net_name "hold_mend_net_$mended"
  }
  puts "eco: $mended hold endpoints mended with a delay cell, $skipped left"
}

# Slew, capacitance and fanout left after routing. In run 16 the route stage's antenna
# diodes put a ninth load on two nets of fanout 8, and on the extracted database an SRAM
# data input read 0.71 ns of slew against its 0.60 ns limit. An input pin over its slew
# or capacitance limit gets a buffer beside it. A net over the fanout limit hands the
# loads with the most setup slack, other than diodes, to a buffer of its own. A load is
# moved only where its setup slack has room for the buffer's delay.
proc electrical_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set kind ""
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> word]} {
      set kind $word
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$kind eq ""} {
        error "eco: a violation outside a section of report_check_types: $line"
      }
      lappend found [list $kind [lindex $line 0]]
    }
  }
  return [lsort -unique $found]
}

proc mend_electrical {violations fanout_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  set left 0
  foreach item $violations {
    lassign $item kind name
    set pin [get_pins $name]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$kind ne "fanout" && [$db_pin isInputSignal]} {
      set setup [get_property $pin slack_max]
      if {$setup < 0.5} {
        puts [format "eco: %s keeps its %s, with %.3f ns of setup" $name $kind $setup]
        incr left
        continue
      }
      set box [$db_pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr mended
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list $x $y] \
        -buffer_name "electrical_mend_$mended" -net_name "electrical_mend_net_$mended"
      puts "eco: $name ($kind) takes a buffer beside it"
    } elseif {$kind eq "fanout" && [$db_pin isOutputSignal]} {
      set net [$db_pin getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $db_pin || ![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend loads [list [get_property $load slack_max] $load $iterm]
      }
      set count [expr {[llength [$net getITerms]] - 1}]
      set take [expr {$count - $fanout_limit + 1}]
      set chosen [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$take - 1}]]
      if {[llength $chosen] < $take || [lindex $chosen end 0] < 1.0} {
        puts "eco: $name keeps fanout $count"
        incr left
        continue
      }
      set x 0.0
      set y 0.0
      foreach load $chosen {
        set box [[lindex $load 2] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / $take}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / $take}]
      }
      incr mended
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap load $chosen {lindex $load 1}] -location [list $x $y] \
        -buffer_name "electrical_mend_$mended" -net_name "electrical_mend_net_$mended"
      puts "eco: $name (fanout $count) hands $take loads to a buffer"
    } else {
      puts "eco: $name ($kind) is not a pin that this stage mends"
      incr left
    }
  }
  puts "eco: $mended electrical violations mended, $left left"
}

# nets that reached detailed routing without a route: in run 9 the three clock nets split
# after global routing got no guides and stayed open, so they are routed here
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted $net
}
puts "eco: [llength $unrouted] nets without a route: [lmap net $unrouted {$net getName}]"

source flow/eco_route.tcl

set electrical [electrical_violations]
puts "eco: [llength $electrical] slew, capacitance or fanout violations: $electrical"

# the stage always routes, since the top level is drawn again with its rule
remove_fillers
set before [cell_states $block]

# Hold only. repair_design stopped at RSZ-0074 on run 8's routed database, on a net whose
# route the incremental router could not restore from the guides. repair_timing -setup
# stopped with a segmentation fault in GlobalRouter::addDirtyNet under swapMaster on the
# routed databases of runs 8 and 10, once before the incremental route opened, and with
# RSZ-0074 inside it, so setup is closed before routing.

open_incremental_route
foreach net $unrouted {
  remake_net $block $net
}

if {$hold_slack < 0} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  mend_hold_endpoints
  set_case_analysis 0 [get_ports scan_en]
}
if {[llength $electrical]} {
  mend_electrical $electrical $clock_fanout
}
# a new cell between an SRAM pin and its diode leaves the pin without one
source flow/sram_diodes.tcl
place_sram_diodes $sram_master sram_diode_eco

# Only the new cells move: the cells of the routed database stay locked while the new
# ones are legalized. Moved neighbours sent 1,372 nets of run 10 back to the router,
# and eight of them came back over the net growth bound.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells take free sites. Where that fails, each new cell goes to the nearest run
# of sites that holds nothing but decap, the decap there is removed, and legalization runs
# again. Removing only the decap under where the repair put each cell was not enough in a
# trial on run 33's trim database (7 removed, DPL-0036 again). place_over_decap is in the
# decap procedures, since the trim stage places its new cells with it too.
set decap_removed 0
if {[catch {detailed_placement} message]} {
  set new_cells [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
  puts "eco: legalization failed ($message), [llength $new_cells] new cells go over decap"
  set decap_removed [place_over_decap $new_cells]
  puts "eco: $decap_removed decap cells removed"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell are routed again
set after [cell_states $block]
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set redrawn [redraw_top_level]
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
set listing [open $build/reports/5_3_eco_rerouted.txt w]
puts $listing [join [lsort -unique [concat [dict keys $touched] $redrawn]] "\n"]
close $listing

close_incremental_route $build/reports/5_3_eco_drc.rpt

# A pin that breaks an antenna rule gets a diode in a second route. The top level keeps the
# wires that the route above drew with its rule, and its rule is lifted for that route,
# since a route after another with the rule on tore a top-level net open (DRT-0206). The
# clock report counts any top-level wire that comes out at the default width.
if {[check_antennas -report_file $build/reports/5_3_eco_antennas.rpt]} {
  release_top_level_rule
  incr decap_removed [mend_antennas $build/reports/5_3_eco_antennas.rpt $build/reports/5_3_eco_drc.rpt antenna_eco]
  restore_top_level_rule
}
filler_placement $fill_cells
global_connect

set output [open $build/reports/5_3_eco_decap.txt w]
puts $output "decap removed: $decap_removed"
close $output

write_db $build/5_3_eco.odb
