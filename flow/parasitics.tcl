# Parasitics at the two corners as sign-off takes them: the kit's extraction rules, with
# the ground and coupling capacitance scaled by 1.12 at the slow corner and by 0.88 at the
# fast one. Estimates before routing use the platform's layer figures, scaled by the
# factors that run 9's placed, globally routed and extracted databases gave (specification,
# Parasitics), and by the same corner factors.
set corner_cap_scale(slow) 1.12
set corner_cap_scale(fast) 0.88

# via resistances in ohms per cut, as the kit's extraction figures give them
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_estimate_rc {} {
  global platform corner_cap_scale estimate_scale
  foreach corner {slow fast} {
    set cap_scale $corner_cap_scale($corner)
    foreach {layer resistance capacitance} {
      Metal1 8.54576E-03 1e-10
      Metal2 2.53519E-03 1.69121E-04
      Metal3 1.54329E-03 1.82832E-04
      Metal4 6.31424E-04 1.66454E-04
      Metal5 6.84051E-04 8.57431E-05
    } {
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $estimate_scale(layer_r)}] \
        -capacitance [expr {$capacitance * $estimate_scale(layer_c) * $cap_scale}]
    }
    foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal \
      -resistance [expr {2.07259E-03 * $estimate_scale(signal_r)}] \
      -capacitance [expr {1.73072E-04 * $estimate_scale(signal_c) * $cap_scale}]
    set_wire_rc -corner $corner -clock \
      -resistance [expr {2.48603E-03 * $estimate_scale(clock_r)}] \
      -capacitance [expr {1.44812E-04 * $estimate_scale(clock_c) * $cap_scale}]
  }
}

# a nominal SPEF and its two corner copies, which differ only in the capacitance unit
proc write_corner_spefs {spef} {
  global corner_cap_scale
  write_spef $spef
  foreach corner {slow fast} {
    set unit [format "*C_UNIT %.2f PF" $corner_cap_scale($corner)]
    set copy [file rootname $spef]_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//[string map {* \\*} $unit]/" $spef > $copy
    if {[exec grep -c -m1 "^[string map {* \\*} $unit]\$" $copy] != 1} {
      error "parasitics: $copy has no scaled capacitance unit"
    }
  }
}

proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    set copy [file rootname $spef]_$corner.spef
    if {![file isfile $copy]} {
      error "parasitics: no $copy"
    }
    read_spef -corner $corner $copy
  }
}

proc extract_corner_spefs {spef} {
  global platform via_resistance
  set tech [ord::get_db_tech]
  dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_corner_spefs $spef
}

# Clock nets at global route. The kit's extraction rules give Metal2 to Metal5 a single
# resistance of 0.44 ohm/um, whatever the drawn width, and 20 ohm a cut from Via1 to Via4.
# The platform's layer figures, with the flow's factor, read 1.9 to 7.6 times that wire
# resistance and a tenth of the via resistance, which evens out on short signal nets but
# not on long clock wires. Their capacitance is 1.1 to 1.4 times that of run 31's extracted
# clock nets on Metal2 to Metal4 and 0.57 times on Metal5. The clock-tree steps take the
# kit's resistance and the capacitance measured on those nets.
set clock_layer_rc {
  Metal2 0.44e-3 1.51e-4
  Metal3 0.44e-3 1.33e-4
  Metal4 0.44e-3 1.32e-4
  Metal5 0.44e-3 1.50e-4
}

# a clock net alone, per micron of its Steiner tree, as run 31's extracted tap, fan-out and
# SRAM clock nets gave
set clock_tree_rc {1.5e-3 1.46e-4}

# The estimator takes one capacitance per layer for every net, and its layer figures fit the
# clock nets at the default width. Double width and spacing extract at 0.108 fF/um on Metal3
# and Metal4 alike (run 34), against 0.133 fF/um for a default-width Metal3 clock wire, so
# the nets of the top-level rule are estimated again alone, per micron of their Steiner
# tree, with the kit's resistance. The estimator adds the vias at the pins.
set clock_top_rule clock_top
set clock_top_rc {0.44e-3 1.09e-4}

proc set_clock_layer_rc {} {
  global corner_cap_scale clock_layer_rc via_resistance
  foreach corner {slow fast} {
    foreach {layer resistance capacitance} $clock_layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $corner_cap_scale($corner)}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance [expr {[dict get $via_resistance $via] * 1e-3}]
    }
  }
}

proc estimate_clock_net {net rc} {
  global corner_cap_scale
  lassign $rc resistance capacitance
  foreach corner {slow fast} {
    set_wire_rc -corner $corner -clock -resistance $resistance \
      -capacitance [expr {$capacitance * $corner_cap_scale($corner)}]
  }
  est::estimate_parasitic_net $net
}

proc clock_nets {} {
  lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}
}

# Every estimate of a clock-tree step, -placement or -global_routing. Those steps time the
# clock network alone, so a global-route estimate takes the clock figures for every net,
# and the signal nets get the platform's figures again at the next plain estimate. The
# rules of the top-level nets are lifted for the estimate, because the estimator divides a
# wire's resistance by the rule's width and the extraction does not.
proc estimate_stage_parasitics {source} {
  set ::estimate_source $source
  if {$source ne "-global_routing"} {
    estimate_parasitics $source
    return
  }
  set rules {}
  foreach net [clock_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set_clock_layer_rc
  estimate_parasitics -global_routing
  foreach {net rule} $rules {
    if {[$rule getName] eq $::clock_top_rule} {
      estimate_clock_net [sta::find_net [$net getName]] $::clock_top_rc
    }
  }
  set_estimate_rc
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# One net after a cell swap. The estimator builds a Steiner tree for a single net, even
# after a global-route estimate, so a clock net then gets the clock figures per micron of
# tree, those of the top-level rule on its own nets.
proc estimate_net_parasitics {net} {
  global clock_tree_rc clock_top_rc clock_top_rule
  set db_net [sta::sta_to_db_net $net]
  if {![info exists ::estimate_source] || $::estimate_source ne "-global_routing" \
    || [$db_net getSigType] ne "CLOCK"} {
    est::estimate_parasitic_net $net
    return
  }
  set rule [$db_net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $clock_top_rule} {
    $db_net setNonDefaultRule NULL
    estimate_clock_net $net $clock_top_rc
    $db_net setNonDefaultRule $rule
  } else {
    estimate_clock_net $net $clock_tree_rc
  }
  set_estimate_rc
}
