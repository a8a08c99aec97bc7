# The first synchronizer stage of lane 1, bit 2, is moved to the far corner
# of the core, so its pointer bit arrives late.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match {g_lane?\[1?\].u_front_end/g_pointer_sync?\[2?\].u_sync/first*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
  }
}
