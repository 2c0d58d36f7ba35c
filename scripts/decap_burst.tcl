# energy of one cycle by time after the clock edge: each cell's power spread over its output's arrival window
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set source $::env(BUILD)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_views/lib/${sram_master}_typ_1p20V_25C.lib
read_verilog $source/6_final.v
link_design dfe
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $source/6_final.spef
read_saif -scope TOP/dfe_tb/dut $source/power/saif/busy.saif
report_power

set scene [sta::cmd_scene]
set period 7.2727
set bin 0.1
set bins [expr {int(ceil(3 * $period / $bin))}]
for {set i 0} {$i < $bins} {incr i} { set energy($i) 0.0 }
set total 0.0
set untimed 0.0
set clock_total 0.0
foreach inst [get_cells -hierarchical] {
  if {[string match RM_IHPSG13* [get_property $inst ref_name]]} continue
  set power [sta::instance_power $inst $scene]
  set p [lindex $power 3]
  if {$p <= 0} continue
  set total [expr {$total + $p}]
  set lo 1e9
  set hi -1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach prop {arrival_min_rise arrival_min_fall} {
      set v [get_property $pin $prop]
      if {$v ne "" && [string is double $v] && abs($v) < 1e6} { set lo [expr {min($lo, $v)}] }
    }
    foreach prop {arrival_max_rise arrival_max_fall} {
      set v [get_property $pin $prop]
      if {$v ne "" && [string is double $v] && abs($v) < 1e6} { set hi [expr {max($hi, $v)}] }
    }
  }
  if {$hi < $lo} { set untimed [expr {$untimed + $p}]; continue }
  set first [expr {max(0, int(floor($lo / $bin)))}]
  set last [expr {min($bins - 1, int(floor($hi / $bin)))}]
  set n [expr {$last - $first + 1}]
  for {set i $first} {$i <= $last} {incr i} { set energy($i) [expr {$energy($i) + $p / $n}] }
}
puts [format "total %.2f mW, untimed %.2f mW" [expr {$total*1e3}] [expr {$untimed*1e3}]]
set cum 0.0
for {set i 0} {$i < $bins} {incr i} {
  set cum [expr {$cum + $energy($i)}]
  if {$energy($i) > 0} { puts [format "bin %.1f %.3f mW cum %.1f%%" [expr {$i*$bin}] [expr {$energy($i)*1e3}] [expr {100*$cum/$total}]] }
}
