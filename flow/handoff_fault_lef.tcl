lassign $argv source target
set input [open $source]
set text [read $input]
close $input

# replace exactly one match, so that an abstract that changed shape stops the run here
proc fault {pattern replacement} {
  if {[regsub $pattern $::text $replacement ::text] != 1} {
    error "handoff_fault_lef: '$pattern' not found in $::source"
  }
}

# smp_valid moved two tracks north along the notch's west edge
if {![regexp {\n  PIN smp_valid\n.*?RECT  (\S+) (\S+) (\S+) (\S+) ;} $text -> x0 y0 x1 y1]} {
  error "handoff_fault_lef: no shape of smp_valid in $source"
}
set moved [format "RECT  %s %g %s %g ;" $x0 [expr {$y0 + 0.96}] $x1 [expr {$y1 + 0.96}]]
fault "(\n  PIN smp_valid\n.*?)RECT  $x0 $y0 $x1 $y1 ;" "\\1$moved"

# the Metal4 obstruction of the south arm cut short of the east edge
fault {(\n    LAYER Metal4 ;\n     RECT  0 0 )\S+( \S+ ;)} {\12000\2}

file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output $text
close $output
