source flow/dfe/setup.tcl

set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
file mkdir $handoff
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# L outline from the die polygon
set die [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
set notch_x [$die xMax]
set notch_y [$die yMax]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [list [$point getX] [$point getY]]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]} { set notch_x [$point getX] }
  if {[$point getY] > [$die yMin] && [$point getY] < [$die yMax]} { set notch_y [$point getY] }
}
if {[llength [lsort -unique $points]] != 6 || $notch_x == [$die xMax] || $notch_y == [$die yMax]} {
  error "handoff_abstract: the die of $database is not an L"
}

# the notch keep-outs, the floorplan's and those that odb adds outside a polygonal die,
# serve this block's own tools. The top needs the notch free for the recovery block, and
# the abstract would otherwise obstruct TopMetal2 too, so they are dropped in this session.
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    $obstruction setIsSystemReserved 0
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "notch obstructions dropped: $dropped"

# the outline as two rectangles on the overlap layer, because without them the top's
# placement takes the whole bounding box as the block and finds a cell in the notch overlapping
set overlap [$tech findLayer OVERLAP]
odb::dbObstruction_create $block $overlap [$die xMin] [$die yMin] [$die xMax] $notch_y
odb::dbObstruction_create $block $overlap [$die xMin] $notch_y $notch_x [$die yMax]

write_abstract_lef -bloat_occupied_layers $handoff/dfe.unclipped.lef

# the bloated obstructions cover the die's bounding box, notch included, so each is cut
# back to the two rectangles of the L
set dbu [$tech getDbUnitsPerMicron]
proc lef_number {value} {
  return [format %g [expr {$value / double($::dbu)}]]
}
set bounding "RECT  [lef_number [$die xMin]] [lef_number [$die yMin]] [lef_number [$die xMax]] [lef_number [$die yMax]] ;"
set south "RECT  [lef_number [$die xMin]] [lef_number [$die yMin]] [lef_number [$die xMax]] [lef_number $notch_y] ;"
set west "RECT  [lef_number [$die xMin]] [lef_number $notch_y] [lef_number $notch_x] [lef_number [$die yMax]] ;"

set input [open $handoff/dfe.unclipped.lef]
set text [read $input]
close $input
set clipped 0
set lines {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq $bounding} {
    regexp {^\s*} $line indent
    lappend lines "$indent$south" "$indent$west"
    incr clipped
  } else {
    lappend lines $line
  }
}
if {$clipped == 0} {
  error "handoff_abstract: no obstruction over the bounding box $bounding in the abstract"
}
set output [open $handoff/dfe.lef w]
puts -nonewline $output [join $lines "\n"]
close $output
file delete $handoff/dfe.unclipped.lef
puts "obstructions cut back to the L: $clipped"

write_verilog -remove_cells $fill_cells $handoff/dfe.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/dfe_pg.v

# parasitics as sign-off extracts them
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "handoff_abstract: $database has no routing to extract"
}
set via_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_resistances {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/dfe.spef.raw

# one extraction serves every corner: each copy scales its capacitance through C_UNIT,
# as sign-off's SPEF does (1.12 slow, 1 typical, 0.88 fast)
set input [open $handoff/dfe.spef.raw]
set text [read $input]
close $input
set header_end [string first "*NAME_MAP" $text]
set header [string range $text 0 [expr {$header_end - 1}]]
if {$header_end < 0 || ![regexp {\n\*C_UNIT 1 PF\n} $header]} {
  error "handoff_abstract: no '*C_UNIT 1 PF' in the header of the extracted SPEF"
}
foreach {corner unit} {slow 1.12 typical 1 fast 0.88} {
  set output [open $handoff/dfe_$corner.spef w]
  puts -nonewline $output [regsub {\n\*C_UNIT 1 PF\n} $header "\n*C_UNIT $unit PF\n"]
  puts -nonewline $output [string range $text $header_end end]
  close $output
}
file delete $handoff/dfe.spef.raw
