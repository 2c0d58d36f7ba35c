source flow/dfe/setup.tcl
source flow/decap.tcl

# a copy of the final database with decap over its share and one decap cell unlocked
read_db $build/6_final.odb
set block [ord::get_db_block]

remove_fillers
insert_decap_cells 100.0 [expr {$decap_share + 0.2}]
filler_placement $fill_cells

# after the filler, since remove_fillers deletes an unlocked decap cell
set unlocked 0
foreach inst [$block getInsts] {
  if {[is_decap [$inst getMaster]]} {
    $inst setPlacementStatus PLACED
    set unlocked 1
    break
  }
}
if {!$unlocked} {
  error "decap_report_fault: no decap in $build/6_final.odb"
}
write_db $build/decap_fault.odb
