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

# WIRE ENCODING
# The shape count and encoded length of every signal net's wire. An edit that keeps
# the wires, such as a flavour swap, must leave both as they were; OpenRCX's
# extraction splits wires and changes the count (run route-7).
proc wire_signature {} {
  set signature [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signature [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $signature
}

proc check_wire_signature {before} {
  set after [wire_signature]
  set changed {}
  dict for {name value} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $value} {
      lappend changed $name
    }
  }
  if {[dict size $before] == 0} {
    utl::error FLW 998 "No routed net recorded before the edit: nothing to compare."
  }
  if {[llength $changed] > 0} {
    utl::error FLW 999 "[llength $changed] of [dict size $before] routed nets changed their wires: [lrange $changed 0 4]"
  }
  utl::info FLW 989 "All [dict size $before] routed nets keep their wires as they were."
}

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  check_routed_nets
}
