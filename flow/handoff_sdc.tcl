source flow/dfe/setup.tcl

set mode $::env(HANDOFF_MODE)
set sdc constraints/$mode.sdc
if {![file isfile $sdc]} {
  error "handoff_sdc: no constraints for mode '$mode'"
}
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set corners {slow typical fast}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_libs($corner)
  read_liberty -corner $corner $sram_libs($corner)
}
read_db $database

# One SDC serves every corner, so each port budget names the register nearest the mean
# clock arrival at all three corners at once. Sign-off picks one for each corner, and its
# pick can differ by a register with a latency close to the mean.
foreach corner $corners {
  set spef $handoff/dfe_$corner.spef
  if {![file isfile $spef]} {
    error "handoff_sdc: no $spef"
  }
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match "*not found*" $line]} {
    error "$sdc: $line"
  }
}
set_propagated_clock [all_clocks]

# written out flat with the reference registers by name, so that the top needs neither
# this checkout nor the procedures that the constraints source
write_sdc -no_timestamp -digits 4 $handoff/dfe_$mode.sdc
