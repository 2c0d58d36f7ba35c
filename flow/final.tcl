source flow/dfe/setup.tcl
source flow/libraries.tcl

read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_estimate_rc

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# the views are written from this session, and the parasitics come from an extraction
# session of their own (flow/extract.tcl), which the reports then read
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
