source flow/dfe/setup.tcl
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

# the ECO's cells, from its list, and the box around them
set listing [open $::env(PICTURE_CELLS)]
set names [lmap line [split [read $listing] "\n"] {expr {$line eq "" ? [continue] : [lindex $line 0]}}]
close $listing
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin] / double($dbu))}]
  set y_low [expr {min($y_low, [$box yMin] / double($dbu))}]
  set x_high [expr {max($x_high, [$box xMax] / double($dbu))}]
  set y_high [expr {max($y_high, [$box yMax] / double($dbu))}]
}
gui::add_ruler [expr {$x_low - 20}] [expr {$y_low - 20}] [expr {$x_high + 20}] [expr {$y_low - 20}]
save_image -area $area -width 1600 [file normalize $::env(PICTURE)]

# the region of the new cells
save_image -area [list [expr {$x_low - 30}] [expr {$y_low - 30}] [expr {$x_high + 30}] [expr {$y_high + 30}]] -width 1600 \
  [file normalize $::env(PICTURE_ZOOM)]
