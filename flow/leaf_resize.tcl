# CLOCK LEAVES ON THE GLOBAL ROUTES
# The leaves are sized on placement parasitics (flow/clock_trunk.tcl). In
# run release-3 a response queue gate copy read 52 ps there at its
# registers, 93 ps at SS on the global routes and 86 ps at TT routed (60
# allowed). Each leaf whose registers see more than GRT_CLOCK_SLEW ps at SS
# on the global routes takes the next size of its list until they don't.
proc leaf_sinks {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc leaf_slew {inst} {
  set worst 0.0
  foreach pin [leaf_sinks $inst] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set leaf_limit $::env(GRT_CLOCK_SLEW)
set leaf_sizes [dict create]
foreach names [list $::env(CLOCK_LEAF_GATES) $::env(CLOCK_LEAF_BUFFERS)] {
  set masters [lmap name $names {[ord::get_db] findMaster $name}]
  foreach master $masters {
    dict set leaf_sizes [$master getName] $masters
  }
}

set slow_leaves {}
set worst_before 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $leaf_sizes $master_name]} {
    continue
  }
  if {![string match ICG* $master_name] && ![string match clock_leaf_* [$inst getName]]} {
    continue
  }
  set slew [leaf_slew $inst]
  set worst_before [expr {max($worst_before, $slew)}]
  if {$slew > $leaf_limit} {
    lappend slow_leaves $inst
  }
}
set slow_count [llength $slow_leaves]

set resized 0
while {[llength $slow_leaves] > 0} {
  set next {}
  foreach inst $slow_leaves {
    set sizes [dict get $leaf_sizes [[$inst getMaster] getName]]
    set index [lsearch -exact [lmap master $sizes {$master getName}] [[$inst getMaster] getName]]
    if {$index < [llength $sizes] - 1} {
      $inst swapMaster [lindex $sizes [expr {$index + 1}]]
      lappend next $inst
      incr resized
    }
  }
  set slow_leaves {}
  foreach inst $next {
    if {[leaf_slew $inst] > $leaf_limit} {
      lappend slow_leaves $inst
    }
  }
}

set worst_after 0.0
set still 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $leaf_sizes $master_name] && ([string match ICG* $master_name] || [string match clock_leaf_* [$inst getName]])} {
    set slew [leaf_slew $inst]
    set worst_after [expr {max($worst_after, $slew)}]
    if {$slew > $leaf_limit} {
      incr still
    }
  }
}
utl::info FLW 860 [format "Clock leaves over %.0f ps: %d, %d size steps, %d left over; worst %.1f ps before, %.1f ps after." \
  $leaf_limit $slow_count $resized $still $worst_before $worst_after]
