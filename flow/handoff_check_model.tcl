source flow/dfe/setup.tcl

# one corner a session, as the model was written
set corner $::env(HANDOFF_CORNER)
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set model $handoff/dfe_$corner.lib
set failures 0

# a model arc may differ from the netlist's own timing by this much (ns)
set tolerance 0.005

proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach view [list dfe.v dfe_$corner.spef dfe_$corner.lib] {
  if {![file isfile $handoff/$view]} {
    error "handoff_check_model: no $handoff/$view"
  }
}

# the model's first table entry of each arc, at the smallest slew and load, and its insertion
set arcs [dict create]
set loads [dict create]
set input [open $model]
set pin ""
set related ""
set type ""
set table ""
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
    set table ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table
  if {[regexp {index_1\("\s*([-0-9.]+)} $line -> index] && $table in {cell_rise cell_fall}} {
    dict set loads $pin $index
  }
  if {[regexp {values\("\s*([-0-9.]+)} $line -> value] && $table ne ""} {
    dict set arcs $pin $related $type $table $value
    set table ""
  }
}
close $input

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_libs($corner)
read_liberty $sram_libs($corner)
read_verilog $handoff/dfe.v
link_design dfe
read_spef $handoff/dfe_$corner.spef

# The block's own timing as a model states it: the functional clocks and case analysis,
# with no uncertainty, derates or port drivers. write_timing_model leaves the derates out,
# and the top applies its own.
create_clock -name core_clk -period 7.2727 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ports with a budget, and the clock that it counts from
set budget_ports [dict create]
foreach {clock patterns} {
  core_clk {smp_* err_* sym_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  cfg_clk {reg_* scan_in[7] scan_out[7]}
} {
  foreach port [get_ports $patterns] {
    dict set budget_ports [get_full_name $port] $clock
  }
}
dict for {name clock} $budget_ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    set_input_transition 0 $port
  } else {
    set_output_delay 0 -clock $clock $port
    set_load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0}] $port
  }
}
set period [dict create core_clk 7.2727 cfg_clk 20.0]

proc worst {side args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    lappend found $path_end
  }
  return [lindex $found 0]
}

# each arc against the netlist: clock-to-output from the arrival at the port, setup and
# hold from the slack of a zero input delay
set compared 0
set off {}
set largest 0.0
set missing {}
dict for {name clock} $budget_ports {
  set port [get_ports $name]
  set related [expr {$clock eq "core_clk" ? "clk" : "cfg_clk"}]
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "output"} {
      set checks [list rising_edge cell_$edge max -${edge}_to]
    } else {
      set checks [list setup_rising ${edge}_constraint max -${edge}_from hold_rising ${edge}_constraint min -${edge}_from]
    }
    foreach {type table side direction} $checks {
      set path_end [worst $side $direction $port]
      set has_model [dict exists $arcs $name $related $type $table]
      if {$path_end eq "" && !$has_model} continue
      if {$path_end eq "" || !$has_model} {
        lappend missing "$name $type $table"
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      switch $type {
        rising_edge { set measured [sta::time_sta_ui [$path_end data_arrival_time]] }
        setup_rising { set measured [expr {[dict get $period $clock] - $slack}] }
        hold_rising { set measured [expr {-$slack}] }
      }
      set value [dict get $arcs $name $related $type $table]
      set difference [expr {abs($value - $measured)}]
      incr compared
      if {$difference > $largest} {
        set largest $difference
        set worst_arc [format "%s %s %s: model %.4f, netlist %.4f" $name $type $table $value $measured]
      }
      if {$difference > $tolerance} { lappend off $name }
    }
  }
}
judge model_${corner}_arcs [expr {$compared > 0 && [llength $off] == 0 && [llength $missing] == 0}] \
  [format "%d arcs within %.3f ns: largest difference %.4f ns (%s); off: %d %s; in one only: %d %s" \
    $compared $tolerance $largest [expr {$compared ? $worst_arc : "none"}] [llength [lsort -unique $off]] \
    [lrange [lsort -unique $off] 0 3] [llength $missing] [lrange $missing 0 2]]

# insertion: the model's shortest and longest clock path against the netlist's latency
# to every register clock pin, SRAM clock pins included
set insertion {}
set insertion_good 1
foreach {clock port} {core_clk clk cfg_clk cfg_clk} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} continue
    set early [sta::time_sta_ui [$early arrival]]
    set late [sta::time_sta_ui [$late arrival]]
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  foreach {type measured} [list min_clock_tree_path $earliest max_clock_tree_path $latest] {
    set value [expr {[dict exists $arcs $port "" $type cell_rise] ? [dict get $arcs $port "" $type cell_rise] : ""}]
    if {$value eq "" || $measured eq "" || abs($value - $measured) > $tolerance} { set insertion_good 0 }
    lappend insertion [format "%s %s model %s, netlist %s" $port [lindex [split $type _] 0] \
      [expr {$value eq "" ? "none" : [format %.4f $value]}] [expr {$measured eq "" ? "none" : [format %.4f $measured]}]]
  }
}
judge model_${corner}_insertion $insertion_good [join $insertion ", "]

if {$failures} {
  puts "handoff_check_model: $failures failed"
  exit 1
}
puts "handoff_check_model: all passed"
