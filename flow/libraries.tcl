read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_libs($corner)
  read_liberty -corner $corner $sram_libs($corner)
}

set_thread_count $threads

# a constraint that matches nothing stops the stage
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[string match "*not found*" $line]} {
      error "$file: $line"
    }
  }
}
