source flow/dfe/setup.tcl

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/6_final.odb"}]
set fault_database [expr {[info exists ::env(SPARE_FAULT_DB)] ? $::env(SPARE_FAULT_DB) : "$build/spare_fault.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spare gates, ties and tie nets are dont_touch, which odb keeps from any change
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_report_fault: no $name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cluster 0: the nand's B untied, and the inverter's output on the buffer's input
[[spare spare_0_nand] findITerm B] disconnect
set net [odb::dbNet_create $block fault_net]
[[spare spare_0_inverter] findITerm Y] connect $net
[[spare spare_0_buffer] findITerm A] disconnect
[[spare spare_0_buffer] findITerm A] connect $net

# cluster 1: the flop's clock on the tie-high net, and the buffer resized
set high [[[spare spare_1_tie_high_0] findITerm L_HI] getNet]
spare spare_1_tie_low_0
[[spare spare_1_flop] findITerm CLK] disconnect
[[spare spare_1_flop] findITerm CLK] connect $high
[spare spare_1_buffer] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]

# cluster 3: a scan path from the flop to the set/reset flop
set net [odb::dbNet_create $block fault_scan_net]
[[spare spare_3_flop] findITerm Q] connect $net
[[spare spare_3_set_reset_flop] findITerm SCD] disconnect
[[spare spare_3_set_reset_flop] findITerm SCD] connect $net

# the cluster that is alone in reach of some register removed
set centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend centres $cluster [middle $inst]
  }
}
dict for {cluster points} $centres {
  set count [llength $points]
  dict set centres $cluster [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}
set removed ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_sdf* [$master getName]] || [string match spare_* [$inst getName]]} continue
  lassign [middle $inst] x y
  set near {}
  dict for {cluster centre} $centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= 150 * $dbu} {
      lappend near $cluster
    }
  }
  if {[llength $near] == 1 && [lindex $near 0] ni {0 1 2 3}} {
    set removed [lindex $near 0]
    break
  }
}
if {$removed eq ""} {
  error "spare_report_fault: no register is in reach of one cluster alone"
}
foreach inst [$block getInsts] {
  if {[string match spare_${removed}_* [$inst getName]]} {
    spare [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_${removed}_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "spare_report_fault: cluster $removed removed"

# cluster 2: its own leaf buffers removed and every clock leaf near it filled to eight sinks
foreach name {spare_2_clock_leaf spare_2_config_clock_leaf} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    spare $name
    odb::dbInst_destroy $inst
  }
}
lassign [dict get $centres 2] x y
set filled 0
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set clocked [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]] ? 1 : [continue]}}]
  if {[llength $clocked] == 0} continue
  set near 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) <= 60 * $dbu} {
      set near 1
    }
  }
  if {!$near} continue
  for {set count [llength $loads]} {$count < 8} {incr count} {
    set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_load_$filled]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    incr filled
  }
}
puts "spare_report_fault: $filled loads near cluster 2"

write_db $fault_database
