# repair_timing can string dozens of single-fanout rebuffer cells on one side path and then
# give up on it (run 6 placed 30 in a row, -1.99 ns). Such chains are taken out before the
# next round of repair. remove_buffers with no names strips every buffer, so an empty list
# never reaches it.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set neighbors {}
    foreach iterm [concat [$input getITerms] [$output getITerms]] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match rebuffer* [$other getName]]} {
        lappend neighbors [$other getName]
      }
    }
    if {[llength $neighbors]} {
      lappend chained [$inst getName]
    }
  }
  puts "buffer chains: [llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# a second round with buffering would string new chains (run 6 at the clock tree), so it
# only sizes and clones
proc repair_setup_without_chains {} {
  repair_timing -setup -skip_pin_swap
  if {[remove_buffer_chains]} {
    repair_timing -setup -skip_pin_swap -skip_buffering
  }
}
