source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

set database $::env(TREE_DB)
set netlist $::env(TREE_NETLIST)
set spef $::env(TREE_SPEF)
if {![file isfile $database]} {
  error "tree_netlist: no database at '$database'"
}

read_db $database
write_verilog $netlist

# placement estimates of the tree stage, written once for each corner; the slow corner's
# capacitance is 12% over the nominal, so the power read with it errs high
set ::clock_tree_built 1
read_constraints $sdc_func
set_estimate_rc
estimate_parasitics -placement -spef_file $spef
