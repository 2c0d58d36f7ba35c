# net capacitance of the final netlist, and its share that does not switch in a cycle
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

set scene [sta::cmd_scene]
set f 137.5e6
set c_all 0.0
set c_idle 0.0
set c_switch 0.0
set nets 0
set errors 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins] == 0} continue
  set activity [get_property [lindex $pins 0] activity]
  set per_cycle [expr {min(1.0, [lindex $activity 0] / $f)}]
  if {[catch {set c [$net capacitance $scene max]} e]} { if {[incr errors] < 3} {puts $e}; continue }
  set c_all [expr {$c_all + $c}]
  set c_idle [expr {$c_idle + $c * (1.0 - $per_cycle)}]
  set c_switch [expr {$c_switch + $c * $per_cycle}]
  incr nets
}
puts [format "nets %d, all %.1f pF, idle %.1f pF, switched per cycle %.1f pF, errors %d" $nets [expr {$c_all*1e12}] [expr {$c_idle*1e12}] [expr {$c_switch*1e12}] $errors]

