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
