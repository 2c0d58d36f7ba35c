# A buffer beside each SRAM output pin whose net is long. The SRAM drives at most 64 fF
# (its Liberty limit), and repair_design's long-wire buffers stood up to 370 um away from
# the pin (run 11, lane 2's A_DOUT[26]: 69 fF of wire before the first buffer), so that
# six outputs read 65 to 92 fF in sign-off on run 10. The buffer takes every load of the
# net and is placed just outside the macro edge that holds the pin; legalization then moves it to the
# nearest free site.

# total capacitance of a net from report_net, the larger of its rise and fall figures
proc net_total_capacitance {net_name} {
  utl::redirectStringBegin
  report_net -digits 4 $net_name
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)-([0-9.eE+-]+)} $text -> low high]} {
    error "sram outputs: no total capacitance for net $net_name"
  }
  return [expr {max($low, $high)}]
}

# the net's input pins, found through the net; the database's net names already carry
# the timer's escaped brackets
proc net_load_pins {net_name} {
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    error "sram outputs: no single timing net for $net_name"
  }
  return [get_pins -of_objects $net -filter "direction == input"]
}

# limit in pF; share of it above which a net gets its buffer; offset in um from the edge
proc buffer_sram_outputs {master limit share buffer offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set checked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set loads [net_load_pins [$net getName]]
      if {[llength $loads] == 0} continue
      incr checked
      set cap [net_total_capacitance [$net getName]]
      if {$cap <= $share * $limit} continue
      # beside the macro edge nearest to the pin (the lane SRAMs stand rotated, with
      # their pins on an east or west edge)
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      set edges [list \
        [list [expr {[$pin_box xMin] - [$box xMin]}] x [expr {[$box xMin] / double($dbu) - $offset}]] \
        [list [expr {[$box xMax] - [$pin_box xMax]}] x [expr {[$box xMax] / double($dbu) + $offset}]] \
        [list [expr {[$pin_box yMin] - [$box yMin]}] y [expr {[$box yMin] / double($dbu) - $offset}]] \
        [list [expr {[$box yMax] - [$pin_box yMax]}] y [expr {[$box yMax] / double($dbu) + $offset}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance axis position
      set $axis $position
      insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
        -buffer_name "sram_output_$count" -net_name "sram_output_net_$count"
      incr count
    }
  }
  if {$checked == 0} {
    error "sram outputs: no loaded output pin on any $master"
  }
  puts "sram outputs: $count of $checked loaded SRAM outputs buffered beside the pin"
  return $count
}
