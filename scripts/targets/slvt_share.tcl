source [file join [file dirname [info script]] common.tcl]

load_design
set block [ord::get_db_block]

# CELL COUNT BY THRESHOLD VOLTAGE
# Taps, fill and decaps (LEF classes CORE WELLTAP and CORE SPACER) and the
# macros are left out. Every other standard cell counts, tie cells included.
array set count {L 0 SL 0 R 0}
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($flavour)
}
if {[llength $unknown] > 0} {
  cannot_run "[llength $unknown] cells of no known library, for example [lindex $unknown 0]"
}
set total [expr {$count(L) + $count(SL) + $count(R)}]
if {$total == 0} {
  cannot_run "no standard cells in [file tail $::env(TARGETS_ODB)]"
}

puts [format "Standard cells %d: LVT %d, SLVT %d, RVT %d (%d taps, fill, decaps and macros left out)" \
  $total $count(L) $count(SL) $count(R) $left_out]
set share [expr {100.0 * $count(SL) / $total}]
target slvt_cell_pct [format %.2f $share] 28 [expr {$share <= 28.0}]
finish
