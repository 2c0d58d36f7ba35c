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

# the corner's own SPEF of the hand-off set, read before the constraints because the
# port budgets pick their reference register from the propagated clock
set spef $handoff/dfe_$corner.spef
if {![file isfile $spef]} {
  error "handoff: no $spef"
}
read_spef $spef

# The model would count a port's driving cell into every arc, and the top adds its own
# driver, so the constraints are read with set_driving_cell turned into a no-op. The same
# goes for set_load, because a load from the constraints stays on the port under any
# later set_load and would shift every output table below.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
rename set_load set_load_ignored
proc set_load {args} {}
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
rename set_load ""
rename set_load_ignored set_load
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set pvt [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_libs($corner)]] ""]
write_timing_model -library_name dfe_$pvt -cell_name dfe $handoff/dfe_$corner.lib.raw

set input [open $handoff/dfe_$corner.lib.raw]
set text [read $input]
close $input

# The clock-to-output tables of write_timing_model fall short of the block's own arrival
# at the port (err_valid by 0.27 ns at the slow corner and the smallest load), so each
# output table is filled again from the arrival and slew at the port itself, at every
# load of its index, with the derates off as in the rest of the model.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set output_ports [lsort [lmap port [all_outputs] {get_full_name $port}]]
set port_loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
  lappend port_loads {*}[lmap value [split $index ","] {string trim $value}]
}
set port_loads [lsort -unique -real $port_loads]
set port_timing [dict create]
# On a design already timed, set_load leaves the parasitics reduced for the old load in
# place (err_valid gave one arrival for its first three loads), so the SPEF is read again
# after every load, at about 13 s each.
foreach load $port_loads {
  set_load $load [all_outputs]
  read_spef $spef
  foreach name $output_ports {
    foreach edge {rise fall} {
      set path_end [lindex [find_timing_paths -${edge}_to [get_ports $name] -path_delay max -group_path_count 1] 0]
      if {$path_end eq ""} continue
      dict set port_timing $name cell_$edge $load [format %.5f [sta::time_sta_ui [$path_end data_arrival_time]]]
      dict set port_timing $name ${edge}_transition $load \
        [format %.5f [get_property [get_ports $name] slew_max_$edge]]
    }
  }
}
set lines {}
set pin ""
set table ""
set refilled 0
foreach line [split $text "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index {}
  }
  if {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
    set index [lmap value [split $values ","] {string trim $value}]
  }
  if {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    if {[dict exists $port_timing $pin $table] && [llength $index] > 0} {
      set line "${indent}values(\"[join [lmap load $index {dict get $port_timing $pin $table [lindex $port_loads [lsearch -real $port_loads $load]]}] ,]\");"
      incr refilled
    }
    set table ""
  }
  lappend lines $line
}
set text [join $lines "\n"]
puts "output tables filled from the port: $refilled"

# the model gives the supplies as signal inputs, so they are rewritten as supply pins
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

