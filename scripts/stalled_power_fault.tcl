lassign $argv source target
if {$source eq "" || $target eq ""} {
  puts stderr "usage: tclsh scripts/stalled_power_fault.tcl NETLIST COPY"
  exit 1
}

# A chain of buffers on the ungated core clock toggles in every stall slot and changes no
# register, so the bench still passes while the stalled power rises. It stands for a clock
# tree whose ungated trunk has grown. 400 buffers add about 9 mW to both windows.
set buffers 400

set input [open $source]
set netlist [read $input]
close $input

if {![regexp -indices -line {^module dfe\s*\(} $netlist module]} {
  puts stderr "no module dfe in $source"
  exit 1
}
set end [string first "\nendmodule" $netlist [lindex $module 1]]
if {$end < 0} {
  puts stderr "module dfe has no end in $source"
  exit 1
}

set chain {}
set driver clk
for {set index 0} {$index < $buffers} {incr index} {
  append chain "  wire fault_clock_$index;\n"
  append chain "  sg13g2_buf_16 fault_clock_buffer_$index (.A($driver), .X(fault_clock_$index));\n"
  set driver fault_clock_$index
}

set output [open $target w]
puts -nonewline $output [string range $netlist 0 $end]
puts -nonewline $output $chain
puts -nonewline $output [string range $netlist [expr {$end + 1}] end]
close $output
puts "$buffers buffers chained on clk in $target"
