# ROUTED NETS
# Every signal net with two or more pins must keep its detailed wires after
# an edit of the routed database. OpenROAD's global_route -end_incremental
# destroys the wires of each net whose cells changed, so a flavour swap made
# inside -start_incremental and -end_incremental left 2,158 nets open in run
# route-7 (sign-off's opens and parasitics). Used by flow/vt_swap.tcl before
# the database is written; by hand: openroad -exit with ODB set to a
# database, then source this file and call check_routed_nets.
proc check_routed_nets {} {
  set block [ord::get_db_block]
  set open {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} {
      continue
    }
    incr checked
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {$checked == 0} {
    utl::error FLW 996 "No signal net with two or more pins: nothing to check."
  }
  if {[llength $open] > 0} {
    utl::error FLW 995 "[llength $open] of $checked signal nets have no detailed wires: [lrange $open 0 4]"
  }
  utl::info FLW 997 "All $checked signal nets with two or more pins keep their detailed wires."
}

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  check_routed_nets
}
