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

foreach view [list dfe.v dfe.spef dfe_$mode.sdc] {
  if {![file isfile $handoff/$view]} {
    error "handoff_check_sdc: no $handoff/$view"
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
read_verilog $handoff/dfe.v
link_design dfe
read_spef $handoff/dfe.spef

utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
set warnings [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|not found}]
judge sdc_${mode}_read [expr {[llength $warnings] == 0}] "[llength $warnings] warnings [lrange $warnings 0 2]"

set clocks {}
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  lappend clocks "[get_name $clock] on $sources every [get_property $clock period] ns"
}
set expected [list "core_clk on clk" "cfg_clk on cfg_clk"]
set found [lmap text $clocks {regsub { every.*} $text ""}]
judge sdc_${mode}_clocks [expr {[lsort $found] eq [lsort $expected]}] [join $clocks ", "]

utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [utl::redirectStringEnd]]
judge sdc_${mode}_constrained [expr {$report eq ""}] \
  [expr {$report eq "" ? "check_setup clean" : [lrange [split $report "\n"] 0 3]}]

utl::redirectStringBegin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts -nonewline [utl::redirectStringEnd]

if {$failures} {
  puts "handoff_check_sdc: $failures failed"
  exit 1
}
puts "handoff_check_sdc: all passed"
