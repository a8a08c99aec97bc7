# A signal net runs on M7 through the middle of the first reservation stripe.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]
set positions [[$block findTrackGrid $m7] getGridX]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    break
  }
}
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
set x [lindex $positions [lsearch -integer -sorted -bisect $positions $middle]]
set net [odb::dbNet_create $block case_reserved_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {[$core yMin] + 1000}]
$encoder addPoint $x [expr {[$core yMin] + 5000}]
$encoder end
