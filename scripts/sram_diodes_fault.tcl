# A copy of the final database without the diode beside one SRAM input and without the
# diode beside one cell that an SRAM drives: the diode check must name both pins.
source flow/dfe/setup.tcl
source flow/sram_diodes.tcl

set database [expr {[info exists ::env(SRAM_DIODE_DB)] ? $::env(SRAM_DIODE_DB) : "$build/6_final.odb"}]
set fault_database [expr {[info exists ::env(SRAM_DIODE_FAULT_DB)] ? $::env(SRAM_DIODE_FAULT_DB) : "$build/sram_diodes_fault.odb"}]
read_db $database

set removed {}
foreach kind {input load} {
  foreach item [sram_diode_pins $sram_master] {
    lassign $item iterm point beside
    set is_input [expr {[[[$iterm getInst] getMaster] getName] eq $sram_master}]
    if {!$beside || $is_input != ($kind eq "input")} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[sram_diode_is_diode $other]} {
        odb::dbInst_destroy [$other getInst]
      }
    }
    lappend removed [sram_diode_name $iterm]
    break
  }
}
if {[llength $removed] != 2} {
  error "sram_diodes_fault: found [llength $removed] pins with a diode to remove, not 2"
}
write_db $fault_database
set output [open $fault_database.pins w]
puts $output [join $removed "\n"]
close $output
puts "sram_diodes_fault: removed the diodes of [join $removed {, }]"
