# The M7 reservation stripes are lost, as when the floorplan step is skipped.
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
