# A capture register of lane 0, which sits in the lane region at the
# south-west corner, is moved to the north-east corner of the core, far from
# its leaf buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match {g_lane?\[0?\].u_front_end/capture_data*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
    puts "Moved [$inst getName]"
    break
  }
}
