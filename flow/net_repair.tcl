# NET REPAIR ON THE ROUTED DATABASE
# Procedures shared by the routed repair (flow/eco.tcl) and the slew mend
# of the detailed routes (flow/slew_fix.tcl): far sinks split by buffers,
# clock leaves resized or split, and the cells and nets that an edit
# changed. The caller keeps ::rerouted_nets, the nets whose wires must go
# though none of their cells changed.

# FAR SINKS
# A net whose sinks lie far from its driver has a slow edge at them. In run
# signoff-4 one gate copy's leaf clock buffer drove sinks 65 um away (256 ps
# of slew and 85 ps of wire at the slow corner: the clock slew and port skew
# misses), and one buffer drove two gate copy enables 67 and 97 um away
# (254 ps of slew, 73 ps of setup time at the gate: the worst setup miss).
# Such a net gets one buffer for each group of its far sinks, placed at the
# group's centre: sinks over REACH um from the driver, grouped around the
# farthest within SPAN um of it.
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_ends {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return [list $driver $sinks]
}

# Returns the number of buffers added.
proc split_far_sinks {net sinks reach span cell prefix why} {
  set driver [lindex [net_ends $net] 0]
  if {$driver eq "" || [llength $sinks] == 0} {
    return 0
  }
  set origin [pin_xy $driver]
  set far {}
  foreach iterm $sinks {
    if {[distance $origin [pin_xy $iterm]] > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    utl::warn FLW 981 "[$net getName] ($why): no sink over $reach um from its driver; left as it is."
    return 0
  }
  set block [ord::get_db_block]
  set added 0
  while {[llength $far] > 0} {
    set seed [lindex [lsort -real -decreasing -index 1 [lmap iterm $far {
      list $iterm [distance $origin [pin_xy $iterm]]}]] 0 0]
    set seed_xy [pin_xy $seed]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance $seed_xy [pin_xy $iterm]] <= $span} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $group {
      lassign [pin_xy $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend pins [iterm_pin $iterm]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}buf -net_name ${prefix}net]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
      utl::error FLW 984 "The buffer for [$net getName] was not created."
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType [$net getSigType]
      }
    }
    utl::info FLW 982 "[$net getName] ($why): [$inst getName] at\
      ([format %.1f $x], [format %.1f $y]) um drives [llength $group] of its sinks."
    incr added
  }
  return $added
}

proc worst_sink_slew {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set pin [iterm_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# CLOCK LEAVES
# A clock net whose registers or gate copies see more than the given limit
# (ps) of slew at the slow corner first takes the smallest larger size of its
# driver that meets it on the present parasitics. Failing that, it is split
# in two along the longer side of its sinks' box. A copy of its driver, on
# the same input nets, takes the half farther from the driver, and each
# driver moves to the centre of its half. Both stand at
# the leaf's depth, so no register gains a stage (run eco-4 hung a buffer
# under the leaf instead). A net that clocks an SRAM is left alone: in run
# eco-4 a split there took hold at the request queue's read address to
# -55.5 ps at FF. The leaves are listed before any split.
# With leaves_only, a buffer counts only when it is a leaf driver of the
# tree (clock_leaf_*), so that no branch is split.
proc clock_leaf_candidates {limit {leaves_only 0}} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    lassign [net_ends $net] driver sinks
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match ICG* [$master getName]] && ![string match BUF* [$master getName]]} {
      continue
    }
    if {$leaves_only && [string match BUF* [$master getName]] && ![string match clock_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    set macro 0
    set registers {}
    foreach iterm $sinks {
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock] || [string match sram_clock_* [[$iterm getInst] getName]]} {
        set macro 1
      } elseif {[$sink_master isSequential] || [string match ICG* [$sink_master getName]]} {
        lappend registers $iterm
      }
    }
    if {$macro || [llength $registers] != [llength $sinks]} {
      continue
    }
    set worst [worst_sink_slew $registers]
    if {$worst > $limit} {
      lappend candidates [list $net $registers $worst]
    }
  }
  return $candidates
}

proc halves {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [pin_xy $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] \
    [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc place_at {inst xy} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $xy 0] * $dbu - [$master getWidth] / 2)}] \
    [expr {round([lindex $xy 1] * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Returns 1 when a larger size meets the slew limit.
proc upsize_leaf {driver registers limit} {
  set master [$driver getMaster]
  set kind [expr {[string match ICG* [$master getName]] ? "CLOCK_LEAF_GATES" : "CLOCK_LEAF_BUFFERS"}]
  set sizes $::env($kind)
  set start [lsearch -exact $sizes [$master getName]]
  if {$start < 0} {
    return 0
  }
  foreach name [lrange $sizes [expr {$start + 1}] end] {
    $driver swapMaster [[ord::get_db] findMaster $name]
    set worst [worst_sink_slew $registers]
    if {$worst <= $limit} {
      utl::info FLW 965 [format "%s: %s, %.1f ps of slew." [$driver getName] $name $worst]
      return 1
    }
  }
  $driver swapMaster $master
  return 0
}

# New gate copies are named PREFIX_N, their nets PREFIX_net_N.
proc clone_clock_leaves {limit prefix {leaves_only 0}} {
  set block [ord::get_db_block]
  set candidates [clock_leaf_candidates $limit $leaves_only]
  set index 0
  set resized 0
  foreach candidate $candidates {
    lassign $candidate net registers worst
    set driver [[lindex [net_ends $net] 0] getInst]
    if {[upsize_leaf $driver $registers $limit]} {
      incr resized
      continue
    }
    if {[llength $registers] < 2} {
      utl::warn FLW 966 [format "%s (%.1f ps of slew): one sink, left as it is." [$net getName] $worst]
      continue
    }
    lassign [halves $registers] first second
    set origin [pin_xy [lindex [net_ends $net] 0]]
    if {[distance $origin [centre_of $first]] > [distance $origin [centre_of $second]]} {
      lassign [list $second $first] first second
    }
    set clone [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
    set output_net [odb::dbNet_create $block ${prefix}_net_$index]
    $output_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        dict set ::rerouted_nets [[$iterm getNet] getName] [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $output_net
      }
    }
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $output_net
    }
    dict set ::rerouted_nets [$net getName] $net
    place_at $clone [centre_of $second]
    place_at $driver [centre_of $first]
    utl::info FLW 960 [format "%s (%.1f ps of slew): %s_%d takes %d of its %d registers." \
      [$net getName] $worst $prefix $index [llength $second] [llength $registers]]
    incr index
  }
  utl::info FLW 961 "[llength $candidates] clock leaves over $limit ps of slew:\
    $resized resized, $index split."
}

# CHANGED CELLS
# Each cell's master, place and orientation, taken before an edit, tell the
# cells that the edit added, resized or moved.
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [cell_key $inst]
  }
  return $before
}

# LEGALIZING
# Unchanged cells stay put, so that only new, resized and moved ones move.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [cell_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its detailed wires, and
# so does every net in ::rerouted_nets. Returns them by name.
proc destroy_touched_wires {before} {
  set touched [dict create]
  set new_cells 0
  set changed_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr new_cells
    } elseif {[dict get $before $name] eq [cell_key $inst]} {
      continue
    } else {
      incr changed_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $::rerouted_nets {
    dict set touched $name $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 971 "[dict size $touched] nets touched: $new_cells new cells, $changed_cells resized or moved."
  return $touched
}
