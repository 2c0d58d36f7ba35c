source flow/dfe/setup.tcl

# one corner a session: with several loaded, the fast model gets the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
if {![info exists cell_libs($corner)]} {
  error "handoff: no corner '$corner', only [lsort [array names cell_libs]]"
}
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
file mkdir $handoff

read_liberty $cell_libs($corner)
read_liberty $sram_libs($corner)
read_db $database
set block [ord::get_db_block]

# the model would count a port's driving cell into every arc, and the top adds its own
# driver, so the constraints are read with set_driving_cell turned into a no-op
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_func
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match "*not found*" $line]} {
    error "$sdc_func: $line"
  }
}
rename set_driving_cell ""
rename set_driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics extracted from the routing; a placed database gets estimates, for an early model only
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  puts "note: $database is not routed, so the model rests on parasitics estimated from placement"
  estimate_parasitics -placement
}

set pvt [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_libs($corner)]] ""]
write_timing_model -library_name dfe_$pvt -cell_name dfe $handoff/dfe_$corner.lib.raw

# the model gives the supplies as signal inputs, so they are rewritten as supply pins
set input [open $handoff/dfe_$corner.lib.raw]
set text [read $input]
close $input
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff: no nominal voltage in the model"
}
set supply {
    pg_pin("%1$s") {
      voltage_name : %1$s;
      pg_type : %2$s;
    }}
set replaced 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin [format {\n    pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $net]
  incr replaced [regsub $pin $text "\n[format $supply $net $type]" text]
}
incr replaced [regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
if {$replaced != 3} {
  error "handoff: supply pins of the model not found"
}
set output [open $handoff/dfe_$corner.lib w]
puts -nonewline $output $text
close $output
file delete $handoff/dfe_$corner.lib.raw

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
