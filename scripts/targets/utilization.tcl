source [file join [file dirname [info script]] common.tcl]

load_design
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  cannot_run "no core area in [file tail $::env(TARGETS_ODB)]"
}

# AREA BY KIND
# Fill and decaps (CORE SPACER) are left out, because they only take the
# space that is left. Taps count as cells.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
array set count {cells 0 taps 0 fill 0 macros 0}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "CORE_SPACER"} {
    incr count(fill)
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr count(macros)
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr count(taps)
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr count(cells)
  }
}
if {$count(cells) == 0} {
  cannot_run "no standard cells in [file tail $::env(TARGETS_ODB)]"
}
if {$unplaced > 0} {
  cannot_run "$unplaced instances are not placed"
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "Core %.3f x %.3f um (%.1f um2): cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  [um [$core dx]] [um [$core dy]] $core_area $cell_area $tap_area $macro_area]
puts [format "Placed instances %d: %d cells, %d taps, %d fill and decaps, %d macros" \
  [llength [$block getInsts]] $count(cells) $count(taps) $count(fill) $count(macros)]

# The floor plan starts at 52%. The figure has no limit of its own beyond
# the routability ceiling.
target core_utilization_pct [format %.2f $utilization] 80 [expr {$utilization <= 80.0}]
finish
