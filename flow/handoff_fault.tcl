source flow/dfe/setup.tcl
source flow/libraries.tcl

# a copy of the views with known faults, on which handoff_check must fail
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set fault $build/handoff_fault
file delete -force $fault
file mkdir $fault
foreach view {dfe.gds dfe.v dfe.spef dfe_shift.sdc dfe_slow.lib dfe_typical.lib} {
  file copy $handoff/$view $fault/$view
}

# the func constraints name a register that the netlist does not have
file copy $handoff/dfe_func.sdc $fault/dfe_func.sdc
set output [open $fault/dfe_func.sdc a]
puts $output "set_false_path -hold -to \[get_pins {u_regfile.no_such_register/D}\]"
close $output

read_db $database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# the fast model written with the slow corner loaded too
set pvt [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_libs(fast)]] ""]
write_timing_model -scene fast -library_name dfe_$pvt -cell_name dfe $fault/dfe_fast.lib

# the abstract as write_abstract_lef gives it, with the notch and TopMetal2 obstructed
write_abstract_lef -bloat_occupied_layers $fault/dfe.lef
