# lane2_valid is drawn on M9, which carries the supply straps only.
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm lane2_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M9] {*}$corners
