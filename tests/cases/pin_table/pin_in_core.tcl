# tx_retry_request is moved 10 um into the core, off the west edge.
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm tx_retry_request] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {10 * [$block getDbUnitsPerMicron]}]
set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
