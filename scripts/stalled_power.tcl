set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set saif_dir $::env(POWER_SAIF)
set reports $::env(POWER_REPORTS)
set windows $::env(POWER_WINDOWS)

# limit from the specification, and the share of pins that must carry simulated activity
set stalled_limit_pct 15.0
# release 1.4.1's stalled standard-cell power, which release 2.0 must not exceed
set stalled_limit_mw 10.398
set annotated_minimum_pct 90.0
set scope TOP/dfe_tb/dut

proc fail {message} {
  puts "FAIL stalled_power: $message"
  exit 1
}

foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_views/lef/$sram_master.lef \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib $netlist \
    constraints/func.sdc] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

# design at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_views/lib/${sram_master}_typ_1p20V_25C.lib
read_verilog $netlist
link_design dfe
read_sdc constraints/func.sdc
if {$spef eq ""} {
  puts "parasitics: none, so wire loads are left out"
} else {
  read_spef $spef
  puts "parasitics: $spef"
}

# the part of the clock tree that runs in a stall: top level, tap roots and their fan-out level
set trunk_cells {}
foreach {kind pattern} {top clock_top_* tap clock_tap_* fan clock_fan_*} {
  set cells [get_cells -quiet $pattern]
  set trunk_count($kind) [llength $cells]
  lappend trunk_cells {*}$cells
}
set trunk_names [lmap cell $trunk_cells {get_full_name $cell}]

# The SAIF files count from time zero to a window edge. The window is the difference of two,
# which also cancels the toggle that the writer counts for every bit found high at its first dump.
proc saif_activity {line} {
  set split [string first " (T0 " $line]
  if {$split < 0} {
    return {}
  }
  set rest [string range $line $split end]
  if {[scan $rest { (T0 %lld) (T1 %lld) (TZ 0) (TX 0) (TB 0) (TC %lld))%n} low high toggles consumed] != 4 ||
      $consumed != [string length $rest]} {
    fail "unparsed SAIF line: $line"
  }
  return [list [string range $line 0 [expr {$split - 1}]] $high $toggles]
}

proc window_saif {before through output start_ps end_ps} {
  set duration [expr {$end_ps - $start_ps}]
  set early [open $before]
  set late [open $through]
  set window [open $output w]
  set bits 0
  set line_number 0
  while {[gets $late line] >= 0} {
    incr line_number
    if {[gets $early other] < 0} {
      fail "$before ends at line $line_number, before $through"
    }
    set activity [saif_activity $line]
    if {[llength $activity] > 0} {
      lassign $activity name high toggles
      lassign [saif_activity $other] other_name high_before toggles_before
      if {$other_name ne $name} {
        fail "line $line_number of $before and $through name different signals"
      }
      set high [expr {$high - $high_before}]
      set toggles [expr {$toggles - $toggles_before}]
      if {$high < 0 || $high > $duration || $toggles < 0} {
        fail "line $line_number of $through has less activity than the same line of $before"
      }
      puts $window "$name (T0 [expr {$duration - $high}]) (T1 $high) (TZ 0) (TX 0) (TB 0) (TC $toggles))"
      incr bits
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> late_end]} {
      if {![regexp {^\(DURATION (\d+)\)$} $other -> early_end] || $early_end != $start_ps || $late_end != $end_ps} {
        fail "$before and $through do not end at $start_ps and $end_ps ps"
      }
      puts $window "(DURATION $duration)"
    } elseif {$line ne $other} {
      fail "line $line_number of $before and $through differ outside the activity: $line"
    } else {
      puts $window $line
    }
  }
  if {[gets $early other] >= 0} {
    fail "$before is longer than $through"
  }
  close $early
  close $late
  close $window
  if {$bits == 0} {
    fail "$through holds no activity"
  }
  return $bits
}

proc annotated_share {report} {
  set counts [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
      dict set counts $origin $count
    } elseif {[string trim $line] ne "" && ![string match "Annotated * pin activities." $line]} {
      fail "unparsed line in the activity annotation report: $line"
    }
  }
  if {![dict exists $counts saif]} {
    fail "no pin took its activity from the SAIF file"
  }
  set total 0
  dict for {origin count} $counts {
    incr total $count
  }
  return [list [dict get $counts saif] [expr {100.0 * [dict get $counts saif] / $total}]]
}

# groups in watts: internal, switching, leakage and total
proc power_groups {file} {
  set stream [open $file]
  set report [read $stream]
  close $stream
  set groups [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
          fail "unparsed value $value in $file: $line"
        }
      }
      if {[dict exists $groups $group]} {
        fail "group $group appears twice in $file"
      }
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      fail "no $group line in $file"
    }
  }
  set sum 0.0
  foreach group {Sequential Combinational Clock Macro Pad} {
    set sum [expr {$sum + [lindex [dict get $groups $group] 3]}]
  }
  set total [lindex [dict get $groups Total] 3]
  if {$total <= 0.0 || abs($sum - $total) > 0.01 * $total} {
    fail "the groups of $file add up to $sum W against a total of $total W"
  }
  return $groups
}

# total power in watts of the trunk cells, from report_power -instances
proc trunk_power {file names} {
  set stream [open $file]
  set report [read $stream]
  close $stream
  set total 0.0
  set found {}
  foreach line [split $report "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || $fields eq {Internal Switching Leakage Total} ||
        $fields eq {Power Power Power Power (Watts)} || [regexp {^-+$} [lindex $fields 0]]} {
      continue
    }
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
      fail "unparsed line in $file: $line"
    }
    lappend found [lindex $fields 4]
    set total [expr {$total + [lindex $fields 3]}]
  }
  if {[lsort $found] ne [lsort $names]} {
    fail "$file does not list exactly the [llength $names] trunk cells"
  }
  return $total
}

# power of each window
set results [dict create]
foreach {name start_ns end_ns} $windows {
  set start_ps [expr {round($start_ns * 1000.0)}]
  set end_ps [expr {round($end_ns * 1000.0)}]
  foreach edge [list ${name}_start ${name}_end] {
    if {![file readable $saif_dir/$edge.saif]} {
      fail "missing file $saif_dir/$edge.saif"
    }
  }
  set bits [window_saif $saif_dir/${name}_start.saif $saif_dir/${name}_end.saif $saif_dir/$name.saif $start_ps $end_ps]

  # every pin that the previous window annotated must be annotated again, so that none keeps its old activity
  utl::teeStringBegin
  read_saif -scope $scope $saif_dir/$name.saif
  set log [utl::teeStringEnd]
  if {![regexp {Annotated (\d+) pin activities} $log -> read_pins]} {
    fail "read_saif gave no count of annotated pins: $log"
  }
  utl::teeStringBegin
  report_activity_annotation
  set annotation [utl::teeStringEnd]
  lassign [annotated_share $annotation] annotated_pins annotated_pct
  if {$annotated_pins != $read_pins} {
    fail "$annotated_pins pins carry SAIF activity after reading $read_pins from the $name window"
  }

  report_power -digits 6 > $reports/${name}_power.txt
  set groups [power_groups $reports/${name}_power.txt]
  set total_mw [expr {1000.0 * [lindex [dict get $groups Total] 3]}]
  set macro_mw [expr {1000.0 * [lindex [dict get $groups Macro] 3]}]
  set pad_mw [expr {1000.0 * [lindex [dict get $groups Pad] 3]}]
  set cell_mw [expr {$total_mw - $macro_mw - $pad_mw}]
  dict set results $name [list $cell_mw $macro_mw $annotated_pct]
  puts [format "%s window %.3f to %.3f ns: %d traced bits, standard cells %.3f mW, SRAM macros %.3f mW, pins with activity %.1f%%" \
    $name $start_ns $end_ns $bits $cell_mw $macro_mw $annotated_pct]

  set trunk_mw 0.0
  if {[llength $trunk_cells] > 0} {
    report_power -instances $trunk_cells -digits 6 > $reports/${name}_trunk_power.txt
    set trunk_mw [expr {1000.0 * [trunk_power $reports/${name}_trunk_power.txt $trunk_names]}]
  }
  puts [format "%s window clock top level, tap roots and fan-out level: %d cells (%d, %d and %d), %.3f mW" \
    $name [llength $trunk_cells] $trunk_count(top) $trunk_count(tap) $trunk_count(fan) $trunk_mw]
}

# verdict
foreach name {busy stall} {
  if {![dict exists $results $name]} {
    fail "no $name window was given"
  }
}
lassign [dict get $results busy] busy_mw busy_macro_mw busy_annotated_pct
lassign [dict get $results stall] stall_mw stall_macro_mw stall_annotated_pct
if {$busy_mw <= 0.0} {
  fail "the busy window gives no standard-cell power"
}
set ratio_pct [expr {100.0 * $stall_mw / $busy_mw}]
set failures {}
foreach {name pct} [list busy $busy_annotated_pct stall $stall_annotated_pct] {
  if {$pct < $annotated_minimum_pct} {
    lappend failures [format "only %.1f%% of the pins got activity in the %s window, below %.0f%%" $pct $name $annotated_minimum_pct]
  }
}
if {$ratio_pct > $stalled_limit_pct} {
  lappend failures [format "stalled standard-cell power is %.2f%% of full load, above %.0f%%" $ratio_pct $stalled_limit_pct]
}
if {$stall_mw > $stalled_limit_mw} {
  lappend failures [format "stalled standard-cell power is %.3f mW, above %.3f mW" $stall_mw $stalled_limit_mw]
}
puts [format "stalled standard-cell power %.3f mW (limit %.3f mW) against %.3f mW at full load: %.2f%% (limit %.0f%%)" \
  $stall_mw $stalled_limit_mw $busy_mw $ratio_pct $stalled_limit_pct]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL stalled_power: $failure"
  }
  exit 1
}
puts [format "PASS stalled_power: %.2f%% of full load, %.3f mW stalled" $ratio_pct $stall_mw]
