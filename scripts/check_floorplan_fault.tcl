source flow/dfe/setup.tcl
source flow/libraries.tcl

# a copy with known faults, on which check_floorplan must fail
read_db $build/3_global.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
place_pin -pin_name {smp_i[0]} -layer Metal2 -location {600.0 0.4} -pin_size {0.2 0.8}
write_db $build/floorplan_fault.odb
