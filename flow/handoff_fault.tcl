source flow/dfe/setup.tcl

# copies of the views with known faults, one or more for every read-back check
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set views {dfe.gds dfe.lef dfe.v dfe_pg.v dfe_func.sdc dfe_shift.sdc dfe_slow.spef dfe_typical.spef dfe_fast.spef
  dfe_slow.lib dfe_typical.lib dfe_fast.lib dfe_spares.txt}

proc slurp {file {mode r}} {
  set input [open $file $mode]
  set text [read $input]
  close $input
  return $text
}

proc spill {file text {mode w}} {
  set output [open $file $mode]
  puts -nonewline $output $text
  close $output
}

# replace exactly one match, so that a view that changed shape stops the run here
proc fault {file pattern replacement {mode r}} {
  set text [slurp $file $mode]
  if {[regsub $pattern $text $replacement text] != 1} {
    error "handoff_fault: '$pattern' not found in $file"
  }
  spill $file $text [expr {$mode eq "rb" ? "wb" : "w"}]
}

# three sets: faults in the layout views, faults in the timing views beside a good
# netlist, and a view missing
set fault $build/handoff_fault
set timing_fault $build/handoff_fault_timing
foreach {folder dropped} [list $fault {} $timing_fault {dfe.lef dfe_func.sdc dfe_fast.lib} $build/handoff_fault_missing dfe_pg.v] {
  file delete -force $folder
  file mkdir $folder
  foreach view $views {
    if {$view in $dropped} continue
    if {$folder eq $fault} {
      file copy $handoff/$view $folder/$view
    } else {
      file link -symbolic $folder/$view [file normalize $handoff/$view]
    }
  }
}

# abstract cut short
spill $timing_fault/dfe.lef [string range [slurp $handoff/dfe.lef] 0 2000]

# typical model with the fast corner's clock insertion
set fast [slurp $handoff/dfe_fast.lib]
set typical [slurp $handoff/dfe_typical.lib]
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern "(pin\\(\"clk\"\\).*?timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\")(\[0-9.\]+)\""
  if {![regexp $pattern $fast -> head value] || [regsub $pattern $typical "\\1$value\"" typical] != 1} {
    error "handoff_fault: no $type on clk"
  }
}
file delete $timing_fault/dfe_typical.lib
spill $timing_fault/dfe_typical.lib $typical

# GDS whose top structure has another name
fault $fault/dfe.gds [binary format SSa4 8 [expr {0x0606}] dfe] [binary format SSa4 8 [expr {0x0606}] dfx] rb

# netlist: a pin that the cell lacks, and an SRAM taken out
fault $fault/dfe.v {(\n sg13g2_buf_1 \S+ \()\.A\(} {\1.NO_SUCH_PIN(}
fault $fault/dfe.v "\n $sram_master \[^;\]*;" ""

# spare list: one cell under another master, and beside the good netlist a spare flop left
# off, whose clock pin is then unclocked without a reason
fault $fault/dfe_spares.txt {(\nspare_0_nand +)sg13g2_nand2_1 } {\1sg13g2_nor2_1 }
file delete $timing_fault/dfe_spares.txt
spill $timing_fault/dfe_spares.txt [regsub {\nspare_0_flop [^\n]*} [slurp $handoff/dfe_spares.txt] ""]

# supply netlist: one cell with its ground left open
fault $fault/dfe_pg.v {\.VSS\(VSS\)} {.VSS()}

# SPEF: the typical corner written with the slow corner's unit, and a net of the slow
# corner under a name that the netlist lacks
file copy -force $handoff/dfe_slow.spef $fault/dfe_typical.spef
fault $fault/dfe_slow.spef {\n\*D_NET \S+ } "\n*D_NET no_such_net "

# Liberty: a slow output turned into an input, and a typical input with a capacitance
# that is no number and a hold arc in place of its setup arc. A related pin that the cell
# lacks crashed the reader, so it is no fault here.
fault $fault/dfe_slow.lib {(pin\("sym_valid"\) \{\s*direction : )output;} {\1input;}
fault $fault/dfe_typical.lib {(pin\("smp_valid"\) \{\s*direction : input;\s*capacitance : )[0-9.]+;} {\1fast;}
fault $fault/dfe_typical.lib {(pin\("smp_valid"\).*?timing_type : )setup_rising;} {\1hold_rising;}

# func constraints: sign-off's procedures sourced, a missing register, core_clk with less
# uncertainty, no late derate, test_mode free, a smaller sample budget, sym_valid unconstrained
set sdc $timing_fault/dfe_func.sdc
file copy $handoff/dfe_func.sdc $sdc
fault $sdc {\ncurrent_design dfe\n} "\ncurrent_design dfe\nsource /opt/signoff/sdc.tcl\n"
spill $sdc "set_false_path -hold -to \[get_pins {u_regfile.no_such_register/D}\]\n" a
fault $sdc {set_clock_uncertainty -setup 0.2200 core_clk} {set_clock_uncertainty -setup 0.1000 core_clk}
fault $sdc {\nset_timing_derate -late 1.0500\n} "\n"
fault $sdc {\nset_case_analysis 0 \[get_ports \{test_mode\}\]\n} "\n"
fault $sdc {(\nset_input_delay )2\.9000( -clock \[get_clocks \{core_clk\}\] -max [^\n]*\[get_ports \{smp_valid\}\])} {\12.0000\2}
set text [slurp $sdc]
set removed [regsub -all {\nset_output_delay [^\n]*\[get_ports \{sym_valid\}\]} $text "" text]
if {$removed == 0} {
  error "handoff_fault: no output delay on sym_valid"
}
spill $sdc $text

# the abstract as write_abstract_lef gives it, with the notch and TopMetal2 obstructed,
# its supply pins moved to Metal5 and a sample pin on Metal2
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_libs($corner)
  read_liberty -corner $corner $sram_libs($corner)
}
read_db $database
write_abstract_lef -bloat_occupied_layers $fault/dfe.lef
set text [slurp $fault/dfe.lef]
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n.*?\n  END $net\n" $text section]} {
    error "handoff_fault: no pin $net in the abstract"
  }
  set text [string map [list $section [string map {"LAYER TopMetal1 " "LAYER Metal5 "} $section]] $text]
}
if {![regexp {\n  PIN smp_valid\n.*?\n  END smp_valid\n} $text section]} {
  error "handoff_fault: no pin smp_valid in the abstract"
}
set text [string map [list $section [string map {"LAYER Metal3 " "LAYER Metal2 "} $section]] $text]
spill $fault/dfe.lef $text

# the fast model written with the slow corner loaded too
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/dfe_$corner.spef
}
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_func
rename set_driving_cell ""
rename set_driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]
set pvt [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_libs(fast)]] ""]
write_timing_model -scene fast -library_name dfe_$pvt -cell_name dfe $timing_fault/dfe_fast.lib
