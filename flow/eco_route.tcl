# Incremental routing on a routed database, shared by the SRAM tap stage and the ECO stage.

# The incremental route takes only nets made or changed while it is open, and a pin taken
# off and put back was not enough (run 9), so such a net is made again under its name.
proc remake_net {block net} {
  set name [$net getName]
  set fresh [odb::dbNet_create $block "${name}_eco"]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  return $fresh
}

# The incremental route sees the whole capacity of each layer, because the routes restored
# from the routed database already fill the edges that detailed routing packed, and with
# the stage's adjustments the new routes went round them (run 9: _01615_ from 12 fF to 730 fF)
proc open_incremental_route {} {
  global min_signal_layer max_signal_layer clock_layers routing_adjustments
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -start_incremental
}

# the routes restored from the routed database overfill some global-route edges where
# detailed routing packed them (GRT-0116 in run 8), which the detailed router resolves
proc close_incremental_route {drc_report} {
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}

# The top level's nets lose their non-default rule before each trim round's incremental
# route: after one incremental detailed route with the rule on, the next one, even with
# nothing changed, tore clock_top_net_1 open at its driver and stopped (DRT-0206, runs 29
# and 30). A net without its rule is written to the DEF without it, so the GDS drew every
# piece of it at the default width (release 2.0), while the extraction from the database
# still read the rule's width. The ECO stage therefore gives the rule back and routes the
# top level again in full.
proc release_top_level_rule {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_top_net_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  puts "eco route: the non-default rule released on $released top-level nets"
}

# the rule back on the top level's nets without routing them again
proc restore_top_level_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_top]
  if {$rule eq "NULL"} {
    error "eco route: no non-default rule clock_top"
  }
  foreach net [$block getNets] {
    if {[string match clock_top_net_* [$net getName]]} {
      $net setNonDefaultRule $rule
    }
  }
}

# inside an open incremental route
proc redraw_top_level {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_top]
  if {$rule eq "NULL"} {
    error "eco route: no non-default rule clock_top"
  }
  set nets {}
  foreach net [$block getNets] {
    if {![string match clock_top_net_* [$net getName]]} continue
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
  if {[llength $nets] == 0} {
    error "eco route: no top-level nets"
  }
  puts "eco route: [llength $nets] top-level nets drawn again with rule clock_top"
  return $nets
}

# violating pins of an antenna report, as instance and pin names
proc antenna_pins {report} {
  set pins {}
  set channel [open $report]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  close $channel
  return [lmap pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst name]} {
      error "eco route: unparsed antenna pin $pin in $report"
    }
    list $inst $name
  }]
}

# A pin that breaks an antenna rule after an incremental route gets a diode beside it, and
# its net is routed again in a second incremental route. repair_antennas is not used here:
# on run 8 it left guides marked congested, since the restored routes overfill global-route
# edges, and detailed_route then stopped at DRT-0352. Run 36's first trim round remade a
# fan-out net for a new balancing cell and left it at a ratio of 207.65 on Metal3 at the
# new cell's input, which no later stage mended. Returns the decap removed for the diodes.
proc mend_antennas {report drc_report prefix} {
  set block [ord::get_db_block]
  if {![check_antennas -report_file $report]} {
    return 0
  }
  set pins [antenna_pins $report]
  if {[llength $pins] == 0} {
    error "eco route: $report gives violations but no violating pin"
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  open_incremental_route
  set diodes {}
  set number 0
  foreach item $pins {
    lassign $item inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no instance $inst_name from $report"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    while {[$block findInst ${prefix}_$number] ne "NULL"} {
      incr number
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$number]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    lappend diodes $diode
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: diode ${prefix}_$number on [$net getName] beside $inst_name/$pin_name"
  }
  set removed [place_over_decap $diodes]
  global_connect
  close_incremental_route $drc_report
  if {[check_antennas -report_file $report]} {
    puts "eco route: antenna violations left after the diodes, see $report"
  }
  return $removed
}
