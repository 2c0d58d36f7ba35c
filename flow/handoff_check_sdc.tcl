source flow/dfe/setup.tcl

# one mode a session, because a second SDC would replace delays that carry a reference pin
set mode $::env(HANDOFF_MODE)
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set sdc $handoff/dfe_$mode.sdc
set failures 0

proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach view [list dfe.v dfe_slow.spef dfe_$mode.sdc dfe_spares.txt] {
  if {![file isfile $handoff/$view]} {
    error "handoff_check_sdc: no $handoff/$view"
  }
}

# what each mode must state: clock periods, uncertainty (setup, hold), derates (early, late),
# case analysis, and the port budgets as {clock max min} from the mean clock arrival
set uncertainty {0.22 0.05}
set derates {0.95 1.05}
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set functional_budgets [list \
  {smp_*} {input core_clk 2.9 0} \
  {err_*} {output core_clk 2.9 0} \
  {sym_*} {output core_clk 3.6 0} \
  {reg_req reg_we reg_addr* reg_wdata*} {input cfg_clk 10 0} \
  {reg_ack reg_rdata*} {output cfg_clk 10 0} \
  {scan_in[7]} {input cfg_clk 10 0} \
  {scan_out[7]} {output cfg_clk 10 0}]
switch $mode {
  func {
    set periods {core_clk 7.2727 cfg_clk 20}
    set cases {scan_en 0 test_mode 0}
    set budgets [list {*}$functional_budgets \
      $core_scan_in {input core_clk 2.9 0} \
      $core_scan_out {output core_clk 3.6 0}]
  }
  shift {
    set periods {core_clk 40 cfg_clk 40}
    set cases {scan_en 1 test_mode 1}
    set budgets [list {*}$functional_budgets \
      $core_scan_in {input core_clk 10 0} \
      $core_scan_out {output core_clk 10 0} \
      {rst_n} {input core_clk 10 0} \
      {cfg_rst_n} {input cfg_clk 10 0}]
  }
  default {
    error "handoff_check_sdc: no mode '$mode'"
  }
}

set input [open $sdc]
set text [read $input]
close $input

# the file must read without this checkout and without sign-off's procedures
set outside {}
foreach pattern {{\msource\M} {at_mean_arrival} {mean_clock_arrival} {clock_arrival} {\mproc\M} {/opt/} {\$::env}} {
  if {[regexp $pattern $text]} { lappend outside $pattern }
}
judge sdc_${mode}_standalone [expr {[llength $outside] == 0}] "references outside the view set: [join $outside {, }]"

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
read_verilog $handoff/dfe.v
link_design dfe
read_spef $handoff/dfe_slow.spef

utl::teeStringBegin
set read_error [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
set warnings [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|not found}]
if {$read_error} { lappend warnings $message }
judge sdc_${mode}_read [expr {[llength $warnings] == 0}] "[llength $warnings] warnings [lrange $warnings 0 2]"

# clocks with their periods and uncertainty
set clocks {}
set clocks_good 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  set period [get_property $clock period]
  set setup [expr {[regexp "\\nset_clock_uncertainty -setup (\[0-9.\]+) $name\\n" $text -> value] ? $value : "none"}]
  set hold [expr {[regexp "\\nset_clock_uncertainty -hold (\[0-9.\]+) $name\\n" $text -> value] ? $value : "none"}]
  lappend clocks "$name on $sources every $period ns, uncertainty $setup and $hold ns"
  if {![dict exists $periods $name] || abs($period - [dict get $periods $name]) > 1e-4
      || $sources ne [dict get {core_clk clk cfg_clk cfg_clk} $name]
      || $setup eq "none" || $hold eq "none"
      || abs($setup - [lindex $uncertainty 0]) > 1e-4 || abs($hold - [lindex $uncertainty 1]) > 1e-4} {
    set clocks_good 0
  }
}
judge sdc_${mode}_clocks [expr {$clocks_good && [llength $clocks] == 2}] [join $clocks ", "]

# on-chip variation on every cell and net delay
set early [expr {[regexp {\nset_timing_derate -early ([0-9.]+)\n} $text -> value] ? $value : "none"}]
set late [expr {[regexp {\nset_timing_derate -late ([0-9.]+)\n} $text -> value] ? $value : "none"}]
set other [regexp -all {\nset_timing_derate } $text]
judge sdc_${mode}_derates [expr {$early ne "none" && $late ne "none" && abs($early - [lindex $derates 0]) < 1e-4
  && abs($late - [lindex $derates 1]) < 1e-4 && $other == 2}] "early $early, late $late, $other derate commands"

# case analysis of the mode
set cases_found [dict create]
foreach {match value port} [regexp -all -inline {\nset_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $text] {
  dict set cases_found $port $value
}
judge sdc_${mode}_case [expr {[lsort -stride 2 $cases_found] eq [lsort -stride 2 $cases]}] \
  "[dict size $cases_found] ports held: $cases_found"

# port budgets: every delay counts from a register clock pin of its own clock
set delays [dict create]
set unread 0
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*?)\[get_ports \{([^\}]+)\}\]$} \
      $line -> direction value clock options port]} {
    incr unread
    continue
  }
  set reference [expr {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin] ? $pin : ""}]
  set sides [expr {[regexp {\-(max|min)\M} $options -> side] ? $side : "max min"}]
  foreach side $sides {
    dict set delays $port $side [list $direction $clock $value $reference]
  }
}
set register_pins [dict create]
foreach clock {core_clk cfg_clk} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set register_pins [get_full_name $pin] $clock
  }
}
set wrong {}
set expected_ports {}
foreach {patterns budget} $budgets {
  lassign $budget direction clock max min
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    lappend expected_ports $name
    foreach side {max min} value [list $max $min] {
      if {![dict exists $delays $name $side]} {
        lappend wrong "$name no $side"
        continue
      }
      lassign [dict get $delays $name $side] found_direction found_clock found_value reference
      if {$found_direction ne $direction || $found_clock ne $clock || abs($found_value - $value) > 1e-4} {
        lappend wrong "$name $side $found_direction $found_value on $found_clock"
      } elseif {![dict exists $register_pins $reference] || [dict get $register_pins $reference] ne $clock} {
        lappend wrong "$name $side from '$reference'"
      }
    }
  }
}
set extra [lmap port [dict keys $delays] {expr {$port in $expected_ports ? [continue] : $port}}]
judge sdc_${mode}_budgets [expr {[llength $wrong] == 0 && [llength $extra] == 0 && $unread == 0 && [llength $expected_ports] > 0}] \
  "[llength $expected_ports] ports with a budget, wrong: [llength $wrong] [lrange $wrong 0 3], unexpected: [lrange $extra 0 3], unread lines: $unread"

utl::redirectStringBegin
check_setup -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set report [string trim [utl::redirectStringEnd]]
judge sdc_${mode}_constrained [expr {$report eq ""}] \
  [expr {$report eq "" ? "check_setup clean" : [lrange [split $report "\n"] 0 3]}]

# register clock pins without a clock: exactly the listed spare flops whose clock pin is on
# a tie cell
set tied {}
set input [open $handoff/dfe_spares.txt]
foreach line [split [read $input] "\n"] {
  if {[string match "#*" $line] || [llength $line] == 0} continue
  set pin [get_pins -quiet "[lindex $line 0]/CLK"]
  if {$pin eq ""} continue
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    lappend tied [get_full_name $pin]
  }
}
close $input
utl::redirectStringBegin
check_setup -verbose -no_clock
set report [string trim [utl::redirectStringEnd]]
set unclocked [lmap line [lrange [split $report "\n"] 1 end] {string trim $line}]
set others [lmap pin $unclocked {expr {$pin in $tied ? [continue] : $pin}}]
set understood [expr {$report eq "" || [regexp {^Warning: There (is|are) (\d+) unclocked} $report -> verb count] && $count == [llength $unclocked]}]
judge sdc_${mode}_unclocked [expr {$understood && [llength $others] == 0}] \
  "[llength $unclocked] register clock pins without a clock, [llength $tied] listed spare flops with a tied clock pin, others: [lrange $others 0 3]"

utl::redirectStringBegin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts -nonewline [utl::redirectStringEnd]

if {$failures} {
  puts "handoff_check_sdc: $failures failed"
  exit 1
}
puts "handoff_check_sdc: all passed"
