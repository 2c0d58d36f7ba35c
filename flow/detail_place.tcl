source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/buffer_chains.tcl

read_db $build/3_global.odb
read_constraints $sdc_func
source flow/parasitics.tcl
set_estimate_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use

# The core reset's release copies go to the middle of their regions' reset pins, with the
# bypass gates behind them, and each region's reset net loses the buffers that placement
# hung on it, so that repair builds it again as a tree from there. The placer left every
# copy beside the synchronizer, since it weighs nets of thousands of pins lightly (run 11).
proc functional_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}}
}
proc output_net {inst} {
  [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match {u_core_reset.release_copy*} [$inst getName]]} continue
  set moved [list $inst]
  set net [[$inst findITerm Q] getNet]
  while {1} {
    set loads [functional_loads $net]
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [string match sg13g2_buf_* [[$next getMaster] getName]]} break
    if {[llength $moved] > 4} {
      error "reset copies: no region net below [$inst getName]"
    }
    lappend moved $next
    set net [output_net $next]
  }
  set buffers {}
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set branch [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [functional_loads $branch] {
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend buffers [$load getName]
        lappend pending [output_net $load]
      } else {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] < 10} {
    error "reset copies: [$inst getName] reaches only [llength $pins] pins"
  }
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  foreach cell $moved {
    $cell setLocation $x $y
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts [format "reset copies: %s and %d gates to (%.0f, %.0f) um, the middle of %d pins, %d buffers removed" [$inst getName] \
    [expr {[llength $moved] - 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $pins] [llength $buffers]]
}

# a buffer at every data port, because sign-off's electrical check wants one between a
# port that switches and the logic (56 ports of run 9 met a register or gate directly)
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# In shift mode the reset ports reach the synchronizers' reset pins straight from their
# port buffers, and removal there came 0.06 ns short at the fast corner in run 9, so those
# pins take the port's net through a delay cell.
foreach port {rst_n cfg_rst_n} {
  set port_net [[$block findBTerm $port] getNet]
  set reset_pins {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "RESET_B"} {
        lappend reset_pins [get_pins "[[$load getInst] getName]/RESET_B"]
      }
    }
  }
  if {[llength $reset_pins] == 0} {
    error "reset delay: no reset pins behind the buffer of $port"
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_pins -buffer_name "${port}_sync_delay" -net_name "${port}_sync_delay"
  puts "reset delay: [llength $reset_pins] reset pins behind $port take a delay cell"
}

# repair leaves nets under case analysis alone, so the scan enable is released while its tree is built
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_setup_without_chains

source flow/spare_cells.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $build/reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/3_place_hold.txt
report_tns -digits 3 > $build/reports/3_place_summary.txt
report_wns -digits 3 >> $build/reports/3_place_summary.txt
report_worst_slack -max -digits 3 >> $build/reports/3_place_summary.txt
report_worst_slack -min -digits 3 >> $build/reports/3_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/3_place_summary.txt
utl::redirectFileAppendBegin $build/reports/3_place_summary.txt
report_design_area
utl::redirectFileEnd

write_db $build/3_place.odb
