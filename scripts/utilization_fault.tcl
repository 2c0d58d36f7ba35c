source flow/dfe/setup.tcl

# copies with known faults, on which utilization.tcl must fail
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# half of the standard cells removed, so the figure falls far below 52%
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[incr index] % 2} {
    odb::dbInst_destroy $inst
  }
}
write_db $build/utilization_area_fault.odb

# rows laid over the notch, so the core is a rectangle
set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$core xMax]} continue
  set site [$row getSite]
  set sites [expr {([$core xMax] - [$box xMax]) / [$site getWidth]}]
  odb::dbRow_create $block "[$row getName]_notch" $site [$box xMax] [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
  incr notch_rows
}
if {$notch_rows == 0} {
  error "utilization_fault: no row stops short of the core's east edge"
}
write_db $build/utilization_notch_fault.odb
