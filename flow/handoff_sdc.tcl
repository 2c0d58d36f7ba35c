source flow/dfe/setup.tcl
source flow/libraries.tcl

set mode $::env(HANDOFF_MODE)
set sdc constraints/$mode.sdc
if {![file isfile $sdc]} {
  error "handoff_sdc: no constraints for mode '$mode'"
}
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
file mkdir $handoff

read_db $database
set block [ord::get_db_block]

# the port budgets name the register nearest the mean clock arrival at both corners,
# so the routed parasitics are in place before the constraints are read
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
  puts "note: $database is not routed, so the reference registers rest on parasitics estimated from placement"
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# written out flat, so that the top needs neither this checkout nor the procedures
# that the constraints source
write_sdc -no_timestamp -digits 4 $handoff/dfe_$mode.sdc
