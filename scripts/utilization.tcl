source flow/dfe/setup.tcl

set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "$build/6_final.odb"}]
if {![file isfile $database]} {
  error "utilization: no database at '$database'"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# core outline from the rows, because the database keeps only the core's bounding box.
# Rows are cut around the SRAMs, so each row height is judged by its rightmost segment.
set core [$block getCoreArea]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "utilization: row [$row getName] lies outside the core"
  }
  set y [$box yMin]
  if {![dict exists $row_ends $y] || [$box xMax] > [dict get $row_ends $y]} {
    dict set row_ends $y [$box xMax]
  }
}
if {[dict size $row_ends] == 0} {
  error "utilization: no rows in $database"
}

# the L: full-width rows from the bottom, then rows that all stop at the notch
set notch_x [$core xMax]
set notch_y [$core yMax]
set shape_ok 1
foreach y [lsort -integer [dict keys $row_ends]] {
  set end [dict get $row_ends $y]
  if {$notch_y == [$core yMax]} {
    if {$end == [$core xMax]} continue
    set notch_y $y
    set notch_x $end
  } elseif {$end != $notch_x} {
    set shape_ok 0
  }
}
set is_l [expr {$shape_ok && $notch_x > [$core xMin] && $notch_x < [$core xMax] && $notch_y > [$core yMin] && $notch_y < [$core yMax]}]
if {!$is_l} {
  puts [format "FAIL core: the rows in the %.2f x %.2f um core do not form an L with a northeast notch" [microns [$core dx]] [microns [$core dy]]]
  exit 1
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns [expr {[$core xMax] - $notch_x}]] * [microns [expr {[$core yMax] - $notch_y}]]}]
puts [format "core: bounding box %.2f x %.2f um, notch corner (%.2f, %.2f), L of %.0f um2" \
  [microns [$core dx]] [microns [$core dy]] [microns $notch_x] [microns $notch_y] $core_area]

# fill and decap cells left out, taps, antenna diodes, spare cells, clock buffers and gates counted
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set left_out [dict create fill 0 decap 0]
set counted_types [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    dict incr left_out [expr {[string match *decap* [$master getName]] ? "decap" : "fill"}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    dict incr counted_types $type
  } else {
    error "utilization: [$inst getName] is a [$master getName] of class $type, neither a core cell nor a macro"
  }
}
if {$cell_count == 0 || $macro_count == 0} {
  error "utilization: $cell_count standard cells and $macro_count macros in $database"
}

set measured [expr {($cell_area + $macro_area) / $core_area}]
puts [format "standard cells: %d (%s), %.0f um2" $cell_count [join [lmap {type count} $counted_types {string cat "$type $count"}] ", "] $cell_area]
puts [format "macros: %d, %.0f um2" $macro_count $macro_area]
puts [format "fill and decap cells left out: %d fill, %d decap" [dict get $left_out fill] [dict get $left_out decap]]
puts [format "utilization: %.2f%% of the L-shaped core (target %.0f%%, within 1 point)" [expr {100 * $measured}] [expr {100 * $utilization}]]

if {abs($measured - $utilization) > 0.01} {
  puts "FAIL utilization"
  exit 1
}
puts "PASS utilization"
