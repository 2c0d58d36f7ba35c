source flow/dfe/setup.tcl
source flow/libraries.tcl

# a copy of the final database whose first top-level net has lost its rule
read_db $build/6_final.odb
set net [[ord::get_db_block] findNet clock_top_net_1]
if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
  error "clock_report_fault: clock_top_net_1 has no rule to release"
}
$net setNonDefaultRule NULL
write_db $build/clock_report_fault.odb
