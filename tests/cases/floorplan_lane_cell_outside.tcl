# One fenced cell of lane 0 is moved above its region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "lane0"} {
    set inst [lindex [$group getInsts] 0]
  }
}
set box [lindex [[$block findRegion lane0] getBoundaries] 0]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {[$box yMax] + 5000}]
