source flow/dfe/setup.tcl
source flow/libraries.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func
source flow/parasitics.tcl
set_estimate_rc

source flow/dfe/floorplan.tcl

# synthesis buffers go, repair sizes the nets again after placement
remove_buffers
source flow/sram_ties.tcl
set sram_ties [share_sram_ties $sram_master [list $tie_high $tie_low] 8 30.0]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
unset_dont_touch [get_nets $sram_ties]

# scan flops replace plain flops before the grid, which makes scan_replace crash
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# standing SRAMs turn their Metal4 supply pins horizontal, a supply and a ground every
# 17.68 um, with the two halves of the array 3.4 um out of step; straps centered between
# the two rhythms overlap every pin by 2 um in either orientation
define_pdn_grid -macro -name sram -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 17.68 -spacing 5.84 -offset 6.655 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_floorplan.odb
