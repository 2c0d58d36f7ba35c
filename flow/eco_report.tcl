# paths through the ECO's cells on the final database's extracted parasitics
source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_corner_spefs $build/6_final.spef

set listing [open $build/reports/5_3_eco_cells.txt]
set names {}
foreach line [split [read $listing] "\n"] {
  if {$line eq ""} continue
  set cell [$block findInst [lindex $line 0]]
  if {$cell eq "NULL"} {
    error "eco report: no cell [lindex $line 0]"
  }
  foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend names "[$cell getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $listing
set pins [get_pins $names]

report_checks -path_delay max -through $pins -group_path_count 3 -digits 3 > $build/reports/6_final_eco_setup.txt
report_checks -path_delay min -through $pins -group_path_count 3 -digits 3 > $build/reports/6_final_eco_hold.txt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -through $pins -group_path_count 3 -digits 3 > $build/reports/6_final_eco_hold_shift.txt
foreach {label file} {setup 6_final_eco_setup.txt hold 6_final_eco_hold.txt "hold in shift" 6_final_eco_hold_shift.txt} {
  set text [read [set handle [open $build/reports/$file]]]
  close $handle
  set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set value}]
  if {![llength $slacks]} {
    error "eco report: no slack in $file"
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  puts "eco report: worst $label slack through the new cells $slack ns"
}
