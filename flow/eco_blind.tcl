source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/eco_route.tcl
source flow/eco_restore.tcl

set start $::env(ECO_START)
read_db $start/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_estimate_rc
set_dont_use $dont_use

set report [open $build/reports/5_3_eco_blind.txt w]
proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

# cells and places of the signed-off database
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# registers by the name that synthesis gives them, before the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$_" $name]
  if {$cut > 0 && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc fanout {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# the net that a chain of buffers repeats
proc root_net {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
}

# every net that carries the root's value through buffers
proc copies_of {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [pin_net $inst X]
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}

# The copy of a value nearest to a point with a load to spare. A port's own net keeps its
# port buffer as its only load.
set fanout_limit 8
proc pick_net {root point} {
  global fanout_limit
  set best ""
  set best_distance 1e9
  foreach net [copies_of [root_net $root]] {
    if {[llength [$net getBTerms]] || [fanout $net] >= $fanout_limit} continue
    set source [driver $net]
    set where [expr {$source eq "" ? $point : [center [$source getInst]]}]
    set length [distance $where $point]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    # every copy is full: the nearest takes the load, and the fanout buffers below split it
    foreach net [copies_of [root_net $root]] {
      if {[llength [$net getBTerms]]} continue
      set source [driver $net]
      set length [distance [center [$source getInst]] $point]
      if {$length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
  }
  return $best
}

# new cells and nets, named after the change
set added {}
set new_nets {}
set changed_nets [dict create]
proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend new_nets $net
  return $net
}

proc new_cell {master name point} {
  global block added dbu
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cell $name exists"
  }
  $cell setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $cell setPlacementStatus PLACED
  lappend added $cell
  return $cell
}

# estimated total capacitance of a net at the nominal corner, from the slow corner's
proc estimated_capacitance {net} {
  global corner_cap_scale
  utl::redirectStringBegin
  report_net -digits 5 -corner slow [$net getName]
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)-([0-9.eE+-]+)} $text -> low high]} {
    error "eco: no total capacitance for net [$net getName]"
  }
  return [expr {max($low, $high) / $corner_cap_scale(slow)}]
}

proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

proc attach {cell pin net} {
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A gate's copy with some of its source values replaced, built back from a net. Buffers
# pass their value through, an existing gate of the same kind on the same values is used
# again, and sequential cells, ports and ties are the boundary.
set cone_serial 0
proc copy_cone {net replaced prefix} {
  global cone_serial
  set root [root_net $net]
  if {[dict exists $replaced [$root getName]]} {
    return [dict get $replaced [$root getName]]
  }
  set source [driver $root]
  if {$source eq ""} {
    return $root
  }
  set gate [$source getInst]
  set master [[$gate getMaster] getName]
  if {[regexp {^sg13g2_(s?df|tie|slgcp)} $master] || [string match "RM_*" $master]} {
    return $root
  }
  set values {}
  set changed 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    set value [copy_cone $input $replaced $prefix]
    if {[root_net $input] ne $value} {
      set changed 1
    }
    lappend values [[$iterm getMTerm] getName] $value
  }
  if {!$changed} {
    return $root
  }
  set output [[$source getMTerm] getName]
  set reuse [same_gate $master $values $output]
  if {$reuse ne ""} {
    note "  [$gate getName] ($master) has a copy in [[[driver $reuse] getInst] getName]"
    return $reuse
  }
  incr cone_serial
  set cell [new_cell $master "${prefix}_$cone_serial" [center $gate]]
  set out [new_net "${prefix}_net_$cone_serial"]
  [$cell findITerm $output] connect $out
  foreach {pin value} $values {
    attach $cell $pin [pick_net $value [center $gate]]
  }
  note "  [$gate getName] ($master) copied as [$cell getName]"
  return $out
}

proc same_gate {master values output} {
  foreach net [copies_of [lindex $values 1]] {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {[[$gate getMaster] getName] ne $master} continue
      set match 1
      foreach {pin value} $values {
        set input [[$gate findITerm $pin] getNet]
        if {$input eq "NULL" || [root_net $input] ne $value} {
          set match 0
          break
        }
      }
      if {$match} {
        return [pin_net $gate $output]
      }
    }
  }
  return ""
}

# The new flop takes its template's clock branch or a neighbouring leaf with a load to
# spare, its template's reset and a scan enable nearby, and it is stitched into the
# template's chain just ahead of the template, so that no chain's first or last flop
# changes and every chain keeps its clock domain.
proc new_flop {template name} {
  global fanout_limit
  set point [center $template]
  set flop [new_cell [[$template getMaster] getName] $name $point]
  set q [new_net [lindex [split $name "\$"] 0]]
  [$flop findITerm Q] connect $q
  touch $q

  set clock [pin_net $template CLK]
  if {[fanout $clock] >= $fanout_limit} {
    set clock [pick_leaf $clock $point]
  }
  attach $flop CLK $clock
  set reset [pin_net $template RESET_B]
  if {[[[[driver $reset] getInst] getMaster] getName] ne "sg13g2_tiehi"} {
    set reset [pick_net $reset $point]
  }
  attach $flop RESET_B $reset
  attach $flop SCE [pick_net [pin_net $template SCE] $point]

  set chain [pin_net $template SCD]
  if {[llength [[root_net $chain] getBTerms]]} {
    error "eco: [$template getName] is the first flop of its chain"
  }
  attach $flop SCD $chain
  attach $template SCD $q
  note "$name: clock [$clock getName], reset [$reset getName], chain ahead of [$template getName]"
  return $flop
}

# a sibling leaf of the same clock branch, nearest to the point, with a load to spare
proc pick_leaf {leaf point} {
  global fanout_limit
  set branch [pin_net [[driver $leaf] getInst] A]
  set best ""
  set best_distance 1e9
  foreach iterm [$branch getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $buffer]} continue
    set net [pin_net $buffer X]
    if {[fanout $net] >= $fanout_limit} continue
    set length [distance [center $buffer] $point]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "eco: no leaf beside [$leaf getName] has a load to spare"
  }
  return $best
}

# flops that a clock gate reaches through its branch buffers
proc gated_flops {gate} {
  set flops {}
  foreach net [copies_of [pin_net $gate GCLK]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return $flops
}

# a gate in front of a flop's D pin, whose other inputs are given as pin and value pairs
proc gate_in_front {flop master name pins data_pin} {
  set point [center $flop]
  set cell [new_cell $master $name $point]
  set out [new_net "${name}_net"]
  [$cell findITerm [output_pin $master]] connect $out
  attach $cell $data_pin [pin_net $flop D]
  foreach {pin value} $pins {
    attach $cell $pin $value
  }
  attach $flop D $out
  return $cell
}

proc output_pin {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "eco: $master has no output"
}

proc gate {master name point pins} {
  set cell [new_cell $master $name $point]
  set out [new_net "${name}_net"]
  [$cell findITerm [output_pin $master]] connect $out
  foreach {pin value} $pins {
    attach $cell $pin $value
  }
  return $out
}

open_incremental_route

# held value in the configuration domain, written like freeze from the next data bit
set held_freeze [register u_regfile.held_freeze]
set held_blind [new_flop $held_freeze "u_regfile.held_blind\$_SDFFE_PP0P_"]
set replaced [dict create \
  [[root_net [[$block findBTerm "reg_wdata\[2\]"] getNet]] getName] [[$block findBTerm "reg_wdata\[3\]"] getNet] \
  [[pin_net $held_freeze Q] getName] [pin_net $held_blind Q]]
attach $held_blind D [copy_cone [pin_net $held_freeze D] $replaced blind_held]

# core copy, loaded with the threshold's lowest bit at every take and reload
set core_thresh [register "core_thresh\[0\]"]
set held_thresh [root_net [pin_net $core_thresh D]]
set core_blind [new_flop $core_thresh "core_blind\$_DFFE_PN0P_"]
set replaced [dict create \
  [[pin_net $core_thresh Q] getName] [pin_net $core_blind Q] \
  [[pin_net [register "u_regfile.held_thresh\[0\]"] Q] getName] [pin_net $held_blind Q]]
attach $core_blind D [copy_cone [pin_net $core_thresh D] $replaced blind_core]

# per-symbol copy beside the threshold copy, on the threshold's gated clock
set thresh_gate [$block findInst u_error.u_thresh_gate.u_cell]
set symbol_thresh ""
foreach flop [gated_flops $thresh_gate] {
  if {[root_net [pin_net $flop D]] eq [pin_net $core_thresh Q]} {
    set symbol_thresh $flop
  }
}
if {$symbol_thresh eq ""} {
  error "eco: no flop of the threshold copy takes core_thresh\[0\]"
}
set symbol_blind [new_flop $symbol_thresh "u_error.symbol_blind\$_DFF_PN0_"]
attach $symbol_blind D [pick_net [pin_net $core_blind Q] [center $symbol_blind]]
set blind [pin_net $symbol_blind Q]

# Averaged power: each of the 24 flops behind the average gate loads all ones when
# symbol_blind is set. The flops that reset to one hold the inverted value, so their
# D pin gets blind's complement.
set average [gated_flops [$block findInst u_error.u_average_gate.u_cell]]
if {[llength $average] != 24} {
  error "eco: the average gate reaches [llength $average] flops, not 24"
}
set serial 0
foreach flop $average {
  incr serial
  if {[string match "*_PN1_*" [$flop getName]]} {
    gate_in_front $flop sg13g2_nor2b_1 "blind_average_$serial" [list A $blind] B_N
  } else {
    gate_in_front $flop sg13g2_or2_1 "blind_average_$serial" [list B $blind] A
  }
}

# Mode: dd is cleared under its own enable, slot_run && cycle 4 && instant_valid. The
# enable is decoded beside the error unit's slot counter copy, at the east end, and sent
# to dd at the west end on a repeated wire, so the net that carries it is found in dd's
# fan-in by its function and taken again beside dd.
proc cell_functions {library} {
  set functions [dict create]
  set file [open $library]
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
      dict set functions $cell $pin $function
    }
  }
  close $file
  return $functions
}
set functions [cell_functions $cell_libs(slow)]

# the value of a net for given values of the root nets in its support
proc evaluate {net values} {
  global functions
  set root [root_net $net]
  if {[dict exists $values [$root getName]]} {
    return [dict get $values [$root getName]]
  }
  set source [driver $root]
  if {$source eq ""} {
    error "outside"
  }
  set gate [$source getInst]
  set master [[$gate getMaster] getName]
  set output [[$source getMTerm] getName]
  if {![dict exists $functions $master $output] || [regexp {^sg13g2_(s?df|slgcp)} $master]} {
    error "outside"
  }
  set text [dict get $functions $master $output]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    regsub -all "\\m$pin\\M" $text [evaluate [$iterm getNet] $values] text
  }
  return [expr [string map {* " && " + " || " ^ " ^ "} $text] ? 1 : 0]
}

# nets of a pin's fan-in, the nearest levels first
proc fan_in {net depth} {
  set found [list $net]
  set level [list $net]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach item $level {
      set source [driver [root_net $item]]
      if {$source eq ""} continue
      set gate [$source getInst]
      if {[regexp {^sg13g2_(s?df|slgcp)} [[$gate getMaster] getName]]} continue
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $found [$iterm getNet]] < 0} {
          lappend next [$iterm getNet]
          lappend found [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return $found
}

set support [list [register hub_run] [register "u_error.cycle_copy\[0\]"] [register "u_error.cycle_copy\[1\]"] \
  [register "u_error.cycle_copy\[2\]"] [register u_error.instant_valid]]
set support_nets [lmap flop $support {[pin_net $flop Q] getName}]
set dd [register dd]
set mode_enable ""
foreach net [fan_in [pin_net $dd D] 8] {
  set matches 1
  set inverted 1
  for {set code 0} {$code < 32} {incr code} {
    set values [dict create]
    set bits {}
    for {set bit 0} {$bit < 5} {incr bit} {
      lappend bits [expr {($code >> $bit) & 1}]
      dict set values [lindex $support_nets $bit] [lindex $bits end]
    }
    lassign $bits run cycle_0 cycle_1 cycle_2 valid
    set wanted [expr {$run && $cycle_2 && !$cycle_1 && !$cycle_0 && $valid}]
    if {[catch {evaluate $net $values} value]} {
      set matches 0
      set inverted 0
      break
    }
    if {$value != $wanted} {
      set matches 0
    }
    if {$value == $wanted} {
      set inverted 0
    }
  }
  if {$matches || $inverted} {
    set mode_enable [list $net $inverted]
    break
  }
}
if {$mode_enable eq ""} {
  error "eco: no net in dd's fan-in carries its enable"
}
lassign $mode_enable enable inverted
note "dd's enable is [$enable getName][expr {$inverted ? ", inverted" : ""}]"
if {$inverted} {
  set hold_mode [gate sg13g2_nand2b_1 blind_mode_clear [center $dd] [list A_N [pick_net $enable [center $dd]] B $blind]]
} else {
  set hold_mode [gate sg13g2_nand2_1 blind_mode_clear [center $dd] [list A $blind B [pick_net $enable [center $dd]]]]
}
gate_in_front $dd sg13g2_and2_1 blind_mode [list B $hold_mode] A

# CTRL readback: bit 3 of reg_rdata loads held_blind on a local read of CTRL
set rdata [register "reg_rdata\[3\]"]
set port [center $rdata]
proc port_value {name point} {
  global block
  return [pick_net [[$block findBTerm $name] getNet] $point]
}
set ctrl [gate sg13g2_nor4_1 blind_read_address $port [list \
  A [port_value "reg_addr\[0\]" $port] B [port_value "reg_addr\[1\]" $port] \
  C [port_value "reg_addr\[2\]" $port] D [port_value "reg_addr\[3\]" $port]]]
set request [gate sg13g2_and4_1 blind_read_request $port [list \
  A [pick_net [pin_net $held_blind Q] $port] B [pick_net [pin_net [register u_regfile.cfg_run] Q] $port] \
  C [port_value reg_req $port] D $ctrl]]
set idle [gate sg13g2_nor2_1 blind_read_idle $port [list \
  A [pick_net [pin_net [register reg_ack] Q] $port] B [port_value reg_we $port]]]
gate_in_front $rdata sg13g2_a21o_1 blind_read [list A1 $request A2 $idle] B1

# Fanout buffers: a net over the fanout limit hands its loads, in groups of seven taken
# along x, to buffers at the middle of each group
proc split_fanout {net prefix} {
  global fanout_limit
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [center [$iterm getInst]] 0] $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    return 0
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 7.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign [center [[lindex $member 1] getInst]] load_x load_y
      set x [expr {$x + $load_x / [llength $members]}]
      set y [expr {$y + $load_y / [llength $members]}]
    }
    set buffer [new_cell sg13g2_buf_2 "${prefix}_fanout_$group" [list $x $y]]
    set out [new_net "${prefix}_fanout_${group}_net"]
    [$buffer findITerm X] connect $out
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $out
    }
    attach $buffer A $net
  }
  note "[$net getName]: [llength $loads] loads on $groups fanout buffers"
  return $groups
}

# Repeaters: a net whose loads lie farther than the spacing from its driver gets buffers
# along its path, first along x and then along y, at equal steps
set repeater_spacing 400.0
proc repeat_net {net prefix} {
  global repeater_spacing
  set source [driver $net]
  set from [center [$source getInst]]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [center [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  set length [distance $from [list $x $y]]
  set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
  if {$count < 1} {
    return 0
  }
  set run_x [expr {$x - [lindex $from 0]}]
  set run_y [expr {$y - [lindex $from 1]}]
  set driven $net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($run_x)} {
      set point [list [expr {[lindex $from 0] + ($run_x < 0 ? -$along : $along)}] [lindex $from 1]]
    } else {
      set rest [expr {$along - abs($run_x)}]
      set point [list $x [expr {[lindex $from 1] + ($run_y < 0 ? -$rest : $rest)}]]
    }
    set repeater [new_cell sg13g2_buf_4 "${prefix}_repeater_$index" $point]
    set out [new_net "${prefix}_repeater_${index}_net"]
    [$repeater findITerm X] connect $out
    [$repeater findITerm A] connect $driven
    set driven $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  note "[$net getName]: [format %.0f $length] um to its loads, $count repeaters"
  return $count
}

foreach net $new_nets {
  repeat_net $net [$net getName]
}
foreach net [concat $new_nets [dict values $changed_nets]] {
  if {[fanout $net] > $fanout_limit} {
    split_fanout $net [$net getName]
  }
}
foreach net [dict values $changed_nets] {
  if {[fanout $net] > $fanout_limit} {
    error "eco: [$net getName] keeps fanout [fanout $net]"
  }
}

# The constraints are read only now, so that their exceptions on the held values take
# held_blind too. A new flop whose hold slack on estimates is under 0.15 ns gets a delay
# cell in front of its D pin, because the copies of the threshold were 0.083 ns from a
# hold miss at the fast corner in release 1.3's sign-off.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach flop [list $held_blind $core_blind $symbol_blind] {
  set slack [get_property [get_pins "[$flop getName]/D"] slack_min]
  if {$slack < 0.15} {
    set name "[lindex [split [$flop getName] "\$"] 0]_hold"
    gate_in_front $flop sg13g2_dlygate4sd1_1 $name {} A
    note [format "%s: %.3f ns of hold on estimates, a delay cell in front of D" [$flop getName] $slack]
  }
}

# Placement on the fill: each new cell takes the place of a run of abutting filler cells
# of exactly its width, in the row nearest to its target, so that no cell of the
# signed-off database moves and the fill changes only under the new cells
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fillers} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fillers]
}

proc place_on_fill {cell} {
  global fill_rows dbu
  lassign [center $cell] target_x target_y
  set width [[$cell getMaster] getWidth]
  set best ""
  set best_cost 1e18
  foreach y [dict keys $fill_rows] {
    set row_cost [expr {abs($y / double($dbu) - $target_y)}]
    if {$row_cost >= $best_cost} continue
    set fillers [dict get $fill_rows $y]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fillers $first] x
      set cost [expr {$row_cost + abs(($x + $width / 2.0) / $dbu - $target_x)}]
      if {$cost >= $best_cost} continue
      set end $x
      set last $first
      while {$last < $count && [lindex $fillers $last 0] == $end && $end - $x < $width} {
        set end [expr {$end + [lindex $fillers $last 1]}]
        incr last
      }
      if {$end - $x == $width} {
        set best [list $y $first $last]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of filler cells fits [$cell getName]"
  }
  lassign $best y first last
  set fillers [dict get $fill_rows $y]
  set orient [[lindex $fillers $first 2] getOrient]
  set x [lindex $fillers $first 0]
  set taken {}
  foreach filler [lrange $fillers $first [expr {$last - 1}]] {
    lappend taken [[lindex $filler 2] getName]
    odb::dbInst_destroy [lindex $filler 2]
  }
  dict set fill_rows $y [lreplace $fillers $first [expr {$last - 1}]]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $taken
}

set fill_taken {}
foreach cell $added {
  lappend fill_taken {*}[place_on_fill $cell]
}
set listing [open $build/reports/5_3_eco_fill_taken.txt w]
puts $listing [join $fill_taken "\n"]
close $listing
note "[llength $added] cells added in place of [llength $fill_taken] filler cells"
set moved 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $fill_taken $name] < 0} {
      error "eco: $name was removed"
    }
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved cells of the signed-off database moved or changed"
}

# static timing before the route, on placement estimates: every path through the new
# cells, and hold on the scan paths into and out of the new flops
estimate_parasitics -placement
set names {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend names "[$cell getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set pins [get_pins $names]
proc worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set worst_setup [worst $pins slack_max]
set worst_hold [worst $pins slack_min]
unset_case_analysis [get_ports scan_en]
set worst_shift_hold [worst $pins slack_min]
report_checks -path_delay max -through $pins -group_path_count 5 -digits 3 > $build/reports/5_3_eco_blind_setup.txt
report_checks -path_delay min -through $pins -group_path_count 5 -digits 3 > $build/reports/5_3_eco_blind_hold.txt
set_case_analysis 0 [get_ports scan_en]
note [format "before the route: worst setup slack %.3f ns, hold %.3f ns, hold in shift %.3f ns through the new cells" \
  $worst_setup $worst_hold $worst_shift_hold]
if {$worst_setup < 0.3 || $worst_hold < 0.05 || $worst_shift_hold < 0.05} {
  error "eco: the new cells' paths miss the margins before the route"
}

# nets whose pins changed are routed again, the new ones for the first time
set rerouted {}
set expected {}
foreach net [concat $new_nets [dict values $changed_nets]] {
  if {[lsearch -exact $rerouted [$net getName]] >= 0} continue
  lappend rerouted [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [dict values $changed_nets] {
  set source [driver $net]
  if {$source ne "" && [[[$source getInst] getMaster] getName] eq "sg13g2_tiehi"} continue
  if {[lsearch -exact $new_nets $net] < 0} {
    lappend expected [format "%s %.6f" [$net getName] [estimated_capacitance $net]]
  }
}
set listing [open $build/reports/5_3_eco_rerouted.txt w]
puts $listing [join $rerouted "\n"]
close $listing
set listing [open $build/reports/5_3_eco_expected.txt w]
puts $listing [join $expected "\n"]
close $listing
set listing [open $build/reports/5_3_eco_cells.txt w]
puts $listing [join [lmap cell $added {format "%s %s %s" [$cell getName] [[$cell getMaster] getName] [center $cell]}] "\n"]
close $listing
note "[llength $rerouted] nets to route"

close_incremental_route $build/reports/5_3_eco_drc.rpt
lassign [restore_far_wires $block $start/6_final.odb $rerouted 5.0 $build/reports/5_3_eco_restored.txt] changed kept restored
note "after the route: $changed nets differ from release 1.3, $kept of them stay, $restored go back to their signed-off wires"

# rerouted nets can break the antenna rules again, and a round of repair routes them once more
if {[check_antennas -report_file $build/reports/5_3_eco_antennas.rpt]} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_3_eco_antenna_drc.rpt -verbose 1
  if {[check_antennas -report_file $build/reports/5_3_eco_antennas_repaired.rpt]} {
    error "eco: antenna violations left after a repair"
  }
}
global_connect

write_db $build/5_3_eco.odb
close $report
