# Antenna diodes on the final database: every SRAM input that a logic or clock cell drives,
# and every cell input that an SRAM output drives, must have a diode on its net beside it
# (flow/sram_diodes.tcl gives the reach). This reads the database only; the strict antenna
# check on the GDS judges the ratios.
source flow/dfe/setup.tcl
source flow/sram_diodes.tcl

set database [expr {[info exists ::env(SRAM_DIODE_DB)] ? $::env(SRAM_DIODE_DB) : "$build/6_final.odb"}]
set report [expr {[info exists ::env(SRAM_DIODE_REPORT)] ? $::env(SRAM_DIODE_REPORT) : "$build/reports/sram_diodes.txt"}]

if {![file isfile $database]} {
  puts "FAIL sram_diodes: no database at '$database'"
  exit 1
}
read_db $database

set inputs 0
set loads 0
set missing {}
foreach item [sram_diode_pins $sram_master] {
  lassign $item iterm point beside
  if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
    incr inputs
  } else {
    incr loads
  }
  if {!$beside} {
    lappend missing [sram_diode_name $iterm]
  }
}
set output [open $report w]
puts $output "sram diodes: $inputs SRAM inputs driven by cells, $loads cell inputs driven by SRAMs, [llength $missing] without a diode within $sram_diode_reach_um um"
foreach name $missing {
  puts $output "FAIL sram_diodes: $name has no diode beside it"
}
if {$inputs == 0 || $loads == 0} {
  puts $output "FAIL sram_diodes: found $inputs SRAM inputs and $loads SRAM loads, so the database is not the design's"
} elseif {[llength $missing] == 0} {
  puts $output "PASS sram_diodes"
}
close $output
set stream [open $report]
puts -nonewline [read $stream]
close $stream
if {$inputs == 0 || $loads == 0 || [llength $missing] > 0} {
  exit 1
}
