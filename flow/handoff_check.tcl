source flow/dfe/setup.tcl

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set corners {slow typical fast}
set failures 0

proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "handoff_check: $::failures failed"
    exit 1
  }
  puts "handoff_check: all passed"
}

# a message that names an object the views do not have counts as a failure, and so
# does a view that cannot be read
proc quiet {name command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set log [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|not found}]
  if {$failed} { lappend warnings $message }
  judge $name [expr {[llength $warnings] == 0}] "[llength $warnings] warnings [lrange $warnings 0 2]"
}

# views present
set views [list dfe.gds dfe.lef dfe.v dfe_pg.v dfe_func.sdc dfe_shift.sdc {*}[lmap corner $corners {string cat dfe_$corner.spef}] \
  {*}[lmap corner $corners {string cat dfe_$corner.lib}] dfe_spares.txt]
set missing [lmap view $views {expr {[file isfile $handoff/$view] && [file size $handoff/$view] > 0 ? [continue] : $view}}]
judge views [expr {[llength $missing] == 0}] "[llength $views] views in $handoff, missing: $missing"
if {[llength $missing]} {
  finish
}

# GDS: a stream whose library holds the structure dfe
set structure [binary format SSa4 8 [expr {0x0606}] dfe]
set stream [open $handoff/dfe.gds rb]
binary scan [read $stream 4] SS header_length header_type
set found 0
set tail ""
while {!$found && ![eof $stream]} {
  set chunk $tail[read $stream 16777216]
  set found [expr {[string first $structure $chunk] >= 0}]
  set tail [string range $chunk end-6 end]
}
close $stream
judge gds [expr {$header_length == 6 && $header_type == 0x0002 && $found}] \
  "[file size $handoff/dfe.gds] bytes, structure dfe: $found"

# netlist, linked against the kit's cells and the SRAM
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
quiet netlist_link {
  read_verilog $handoff/dfe.v
  link_design dfe
}
set block [ord::get_db_block]
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set srams [llength [get_cells -filter "ref_name == $sram_master" *]]
set unlinked [llength [lmap inst [$block getInsts] {expr {[get_property [get_cells [$inst getName]] liberty_cell] eq "" ? 1 : [continue]}}]]
judge netlist [expr {[dict size $ports] > 0 && $srams > 0 && $srams % 2 == 0 && $unlinked == 0}] \
  "[dict size $ports] ports, [llength [$block getInsts]] instances, $srams SRAMs, $unlinked without a Liberty cell"

# netlist with supply pins: the same instances, each cell's supply pins tied to VDD or VSS
set input [open $handoff/dfe_pg.v]
set text [read $input]
close $input
set header [string range $text 0 [string first ";" $text]]
set supply_ports [regexp -all {\m(?:VDD|VSS)\M} $header]
set instances 0
set untied 0
foreach {match master body} [regexp -all -inline {\n (\S+) \S+ ?\s*\(((?:[^;])*?)\);} $text] {
  incr instances
  set tied [regexp -all {\.\\?(VDD|VSS|VDDARRAY)!? ?\((VDD|VSS)\)} $body]
  set needed [expr {$master eq $sram_master ? 3 : 2}]
  if {$tied != $needed} { incr untied }
}
unset text
set plain [llength [$block getInsts]]
judge netlist_pg [expr {$supply_ports == 2 && $instances == $plain && $untied == 0}] \
  "$instances instances against $plain in the plain netlist, $untied with supply pins not tied, supply ports in the header: $supply_ports"

# spare list: every spare instance of the netlist once, with its master, cluster and a place on the die
set input [open $handoff/dfe_spares.txt]
set listed [dict create]
set wrong {}
set clusters {}
foreach line [split [read $input] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name master cluster x y
  set inst [$block findInst $name]
  if {[llength $line] != 5 || ![string is double -strict $x] || ![string is double -strict $y]
      || $x < 0 || $x > $die_width || $y < 0 || $y > $die_height || [dict exists $listed $name]
      || ![regexp {^spare_(\d+)_} $name -> number] || $number ne $cluster
      || $inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend wrong [lindex $line 0]
  }
  dict set listed $name 1
  lappend clusters $cluster
}
close $input
set unlisted [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]] ? [$inst getName] : [continue]}}]
judge spares [expr {[dict size $listed] > 0 && [llength $wrong] == 0 && [llength $unlisted] == 0}] \
  "[dict size $listed] spare instances in [llength [lsort -unique $clusters]] clusters, wrong lines: [llength $wrong] [lrange $wrong 0 2], in the netlist but not listed: [llength $unlisted] [lrange $unlisted 0 2]"

# SPEF of each corner: sign-off's convention scales the capacitance through C_UNIT
set units {}
set sizes {}
set wrong_units {}
foreach {corner unit} {slow 1.12 typical 1 fast 0.88} {
  set input [open $handoff/dfe_$corner.spef]
  set header [read $input 2000]
  close $input
  set found [expr {[regexp {\n\*C_UNIT ([0-9.]+) PF\n} $header -> value] ? $value : "none"}]
  lappend units "$corner $found"
  if {$found ne $unit} { lappend wrong_units $corner }
  lappend sizes [expr {[file size $handoff/dfe_$corner.spef] - [string length $found]}]
}
judge spef_units [expr {[llength $wrong_units] == 0 && [llength [lsort -unique $sizes]] == 1}] \
  "C_UNIT [join $units {, }] PF, wrong at: $wrong_units, bodies of one length: [expr {[llength [lsort -unique $sizes]] == 1}]"

# slow SPEF on the netlist: every driven net is annotated. Outputs left open, such as the
# tree's dummy loads and the unused SRAM read ports, have no net to annotate.
quiet spef_read {
  read_spef $handoff/dfe_slow.spef
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::redirectStringEnd] "\n"]
set open_outputs 0
set unannotated {}
set understood [regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers} $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
  set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$pin ne "" && $loads == 0} {
    incr open_outputs
  } else {
    lappend unannotated $name
  }
}
judge spef [expr {$understood && [llength $unannotated] == 0}] \
  "unannotated driven nets: [llength $unannotated] [lrange $unannotated 0 2], open outputs: $open_outputs"

# Liberty views: every port with its direction, clocks, arcs, and corners in order
set output_delays [dict create]
set insertion [dict create]
foreach corner $corners {
  set file $handoff/dfe_$corner.lib
  set library dfe_[regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_libs($corner)]] ""]
  quiet liberty_${corner}_read {
    read_liberty $file
  }
  set cell [get_lib_cells -quiet $library/dfe]
  if {$cell eq ""} {
    judge liberty_$corner 0 "no cell dfe in library $library"
    continue
  }
  set wrong {}
  set signal_pins 0
  foreach pin [get_lib_pins $library/dfe/*] {
    set name [get_full_name $pin]
    if {[$pin is_bus]} continue
    incr signal_pins
    if {![dict exists $ports $name] || [dict get $ports $name] ne [get_property $pin direction]} {
      lappend wrong $name
    }
  }
  foreach clock {clk cfg_clk} {
    if {![get_property [get_lib_pins $library/dfe/$clock] is_clock]} { lappend wrong "$clock not a clock" }
  }
  judge liberty_${corner}_ports [expr {$signal_pins == [dict size $ports] && [llength $wrong] == 0}] \
    "$signal_pins signal pins against [dict size $ports] ports, wrong: [lrange $wrong 0 4]"

  # scan_en and test_mode are held by case analysis in func, so they carry no arc
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend roles [[$arc_set to] name] [$arc_set role]
  }
  set unarced {}
  dict for {name direction} $ports {
    if {$name in {clk cfg_clk scan_en test_mode}} continue
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    set wanted [expr {$direction eq "output" ? "Reg Clk to Q" : "setup"}]
    if {$wanted ni $found} { lappend unarced $name }
  }
  judge liberty_${corner}_arcs [expr {[llength $unarced] == 0}] "ports without a clocked arc: [lrange $unarced 0 4]"

  # clock-to-output at the smallest load and the tree's insertion delay, read from the text
  set input [open $file]
  set pin ""
  set arc ""
  set table ""
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc ""
    }
    regexp {timing_type : (\w+);} $line -> arc
    if {[regexp {^\s*cell_rise\(} $line]} {
      set table cell_rise
    }
    if {[regexp {values\("([-0-9.]+)} $line -> value]} {
      if {$arc eq "rising_edge" && $table eq "cell_rise"} {
        dict set output_delays $corner $pin $value
      } elseif {$arc eq "max_clock_tree_path" && $table eq "cell_rise" && $pin eq "clk"} {
        dict set insertion $corner $value
      }
      set table ""
    }
  }
  close $input
}

# a view written with several corners loaded carries the slow clock-to-output at every corner
if {[dict size $output_delays] == 3 && [dict size $insertion] == 3} {
  set disordered {}
  dict for {pin slow} [dict get $output_delays slow] {
    if {![dict exists $output_delays typical $pin] || ![dict exists $output_delays fast $pin]} {
      lappend disordered $pin
      continue
    }
    set typical [dict get $output_delays typical $pin]
    set fast [dict get $output_delays fast $pin]
    if {!($slow > $typical && $typical > $fast)} { lappend disordered $pin }
  }
  lassign [lmap corner $corners {dict get $insertion $corner}] slow typical fast
  judge liberty_corners [expr {[llength $disordered] == 0 && $slow > $typical && $typical > $fast}] \
    [format "clk insertion %.3f, %.3f, %.3f ns; outputs out of order: %s" $slow $typical $fast [lrange $disordered 0 4]]
} else {
  judge liberty_corners 0 "clock-to-output tables found at [dict keys $output_delays], insertion at [dict keys $insertion]"
}

# LEF abstract: the L, nothing in the notch, nothing on TopMetal2, every port on the outline
quiet lef_read {
  read_lef $handoff/dfe.lef
}
set master [[ord::get_db] findMaster dfe]
if {$master eq "NULL"} {
  judge lef 0 "no macro dfe"
  finish
}
set width [$master getWidth]
set height [$master getHeight]
set layer_boxes [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend layer_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline [expr {[dict exists $layer_boxes OVERLAP] ? [dict get $layer_boxes OVERLAP] : {}}]
set notch_x $width
set notch_y $height
foreach box $outline {
  lassign $box x0 y0 x1 y1
  if {$y1 == $height && $x1 < $notch_x} { set notch_x $x1 }
  if {$x1 == $width && $y1 < $notch_y} { set notch_y $y1 }
}
set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}
proc in_notch {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 > $::notch_x && $y1 > $::notch_y}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width_share [expr {1.0 - double($notch_x) / $width}]
set height_share [expr {1.0 - double($notch_y) / $height}]
set is_l [expr {[$master getType] eq "BLOCK" && $notch_x < $width && $notch_y < $height
  && [box_area $outline] == $l_area && abs($width_share - $notch_width_share) < 0.01 && abs($height_share - $notch_height_share) < 0.01}]
judge lef_outline $is_l \
  [format "%s %.2f x %.2f um, overlap L with the notch corner at (%.2f, %.2f), %.3f of the width by %.3f of the height" \
    [$master getType] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] $width_share $height_share]

# without an L on the overlap layer, the notch is judged from the planned shares
if {!$is_l} {
  set notch_x [expr {round($width * (1.0 - $notch_width_share))}]
  set notch_y [expr {round($height * (1.0 - $notch_height_share))}]
  set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
}

set intruding {}
dict for {layer boxes} $layer_boxes {
  foreach box $boxes {
    if {[in_notch $box]} { lappend intruding $layer }
  }
}
set uncovered {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $layer_boxes $layer] || [box_area [dict get $layer_boxes $layer]] < $l_area} { lappend uncovered $layer }
}
judge lef_obstructions [expr {[llength $intruding] == 0 && [llength $uncovered] == 0 && ![dict exists $layer_boxes TopMetal2]}] \
  "in the notch: [lsort -unique $intruding]; L not covered on: $uncovered; TopMetal2 obstructed: [dict exists $layer_boxes TopMetal2]"

# every signal pin on its interface's planned edge and layer, from inside the L
set pin_plan {
  {smp_*} Metal3 notch_west
  {err_*} Metal2 notch_south
  {sym_*} Metal2 south
  {reg_* clk cfg_clk rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*} Metal3 west
}
proc inside_l {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $::width && $y1 <= $::height && ![in_notch $box]}]
}
proc on_edge {edge box} {
  lassign $box x0 y0 x1 y1
  switch $edge {
    notch_west { return [expr {$x1 == $::notch_x && $y0 >= $::notch_y}] }
    notch_south { return [expr {$y1 == $::notch_y && $x0 >= $::notch_x}] }
    south { return [expr {$y0 == 0}] }
    west { return [expr {$x0 == 0}] }
  }
}
set misplaced {}
set signal_pins 0
set supply_shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supply_shapes $name {*}$shapes
    continue
  }
  incr signal_pins
  set plan {}
  foreach {patterns layer edge} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set plan [list $layer $edge] }
    }
  }
  set direction [string tolower [$mterm getIoType]]
  set good [expr {[dict exists $ports $name] && [dict get $ports $name] eq $direction && [llength $shapes] > 0 && $plan ne ""}]
  foreach shape $shapes {
    lassign $shape layer box
    if {$layer ne [lindex $plan 0] || ![inside_l $box] || ![on_edge [lindex $plan 1] $box]} { set good 0 }
  }
  if {!$good} { lappend misplaced "$name ([lsort -unique [lmap shape $shapes {lindex $shape 0}]])" }
}
judge lef_pins [expr {$signal_pins == [dict size $ports] && [llength $misplaced] == 0}] \
  "$signal_pins signal pins against [dict size $ports] ports, off their planned edge or layer: [llength $misplaced] [lrange $misplaced 0 4]"

# supply pins: VDD and VSS, each on the TopMetal1 straps inside the L
set supply_detail {}
set supply_good [expr {[lsort [dict keys $supply_shapes]] eq {VDD VSS}}]
dict for {name shapes} $supply_shapes {
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set outside [llength [lmap shape $shapes {expr {[inside_l [lindex $shape 1]] ? [continue] : 1}}]]
  if {$layers ne "TopMetal1" || [llength $shapes] < 2 || $outside > 0} { set supply_good 0 }
  lappend supply_detail "$name [llength $shapes] shapes on $layers, $outside outside the L"
}
judge lef_supply $supply_good [expr {[llength $supply_detail] ? [join $supply_detail ", "] : "no supply pins"}]

finish
