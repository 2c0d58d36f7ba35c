source flow/dfe/setup.tcl

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/6_final.odb"}]
set list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build/6_final_spares.txt"}]
if {![file isfile $database]} {
  error "spare_list: no database at '$database'"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $rows] == 0} {
  error "spare_list: no spare cells in $database"
}

set output [open $list w]
puts $output [format "# %-34s %-22s %7s %10s %10s" instance master cluster x_um y_um]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $output [format "%-36s %-22s %7d %10.3f %10.3f" {*}$row]
}
close $output
puts "spare_list: [llength $rows] instances in $list"
