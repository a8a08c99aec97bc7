# FANOUT TREES
# Sourced ahead of the electrical repair of the placed design. Each data net
# that reaches more than FANOUT_TREE_MIN_SINKS inputs, counted through the
# buffers that timing-driven global placement left on it, through at least
# FANOUT_TREE_MIN_DEPTH of them in series, gets a tree of its own: its inputs are split by location into groups of at most
# FANOUT_TREE_SINKS within FANOUT_TREE_SPAN_UM, each group driven by a
# FANOUT_TREE_BUFFER at its centre, and the group buffers are grouped the
# same way, level by level, until the net's own driver has at most
# FANOUT_TREE_SINKS of them. The repairs that follow size the buffers.
#
# In run release-3 the placement buffers of u_link_control/flit_kind[0]
# (about 900 inputs in the tracker's match) stood up to five deep, and the
# fanout limit of the later repairs split each level behind the next, so
# the match was reached through nine buffers in series (0.42 to 0.94 ns at
# SS): the worst setup miss, -37.1 ps. A tree by location reaches 900
# inputs in two levels.
#
# ORFS sources this inside a procedure, so what the procedures below share
# is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_limit $::env(FANOUT_TREE_SINKS)
set tree_span [expr {round($::env(FANOUT_TREE_SPAN_UM) * $dbu)}]
set tree_min $::env(FANOUT_TREE_MIN_SINKS)
set ::tree_master [[ord::get_db] findMaster $::env(FANOUT_TREE_BUFFER)]
if {$::tree_master eq "NULL"} {
  utl::error FLW 970 "No master $::env(FANOUT_TREE_BUFFER) for the fanout trees."
}
set tree_skip $::env(FANOUT_TREE_SKIP)
set tree_critical $::env(FANOUT_TREE_CRITICAL_PS)
set tree_depth $::env(FANOUT_TREE_MIN_DEPTH)

# Macro outlines with their halo: no tree buffer stands in one.
set ::tree_keepouts {}
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::tree_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc tree_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::tree_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set best [lindex [lsort -integer -index 0 $moves] 0]
      set x [lindex $best 1]
      set y [lindex $best 2]
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 300)}]
  return [list $x $y]
}

# A buffer that timing-driven global placement inserted.
proc is_placement_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(.*/)?place[0-9]+$} [$inst getName]]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The inputs that a net reaches through placement buffers, and those
# buffers. A clock input or an output port among them marks the net as one
# to leave alone.
proc reached {net} {
  set inputs {}
  set buffers {}
  set usable 1
  set depth 0
  if {[llength [$net getBTerms]] > 0 && [$net getFirstOutput] ne "NULL"} {
    set usable 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
      set usable 0
    }
    if {[is_placement_buffer $inst]} {
      set out [output_of $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        set usable 0
        continue
      }
      lassign [reached [$out getNet]] below_inputs below_buffers below_usable below_depth
      lappend inputs {*}$below_inputs
      lappend buffers $inst {*}$below_buffers
      set usable [expr {$usable && $below_usable}]
      set depth [expr {max($depth, $below_depth + 1)}]
    } else {
      lappend inputs $iterm
    }
  }
  return [list $inputs $buffers $usable $depth]
}

proc split_items {items limit span} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $items] <= $limit && ($span == 0 || $width <= $span)} {
    return [list $items]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_items [lrange $sorted $half end] $limit $span]]
}

proc items_center {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc input_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# One level: a buffer over each group, returning the buffers' inputs.
proc drive_level {groups prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $::tree_master $name]
    lassign [tree_point {*}[items_center $group]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend inputs [input_item [$inst findITerm A]]
    incr index
  }
  return $inputs
}

# Setup slack at an input, on placement parasitics with ideal clocks, in
# the libraries' unit (ps).
proc input_slack {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 974 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}
estimate_parasitics -placement

# ROOTS
# Nets driven by an instance output that is not itself a placement buffer.
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[is_placement_buffer $driver_inst] || [string match ICG* [[$driver_inst getMaster] getName]]} {
    continue
  }
  set name [$net getName]
  set skip 0
  foreach port $tree_skip {
    if {$name eq $port} {
      set skip 1
    }
  }
  # A port buffer's output is skipped with its port.
  set input [$driver_inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getName] in $tree_skip} {
    set skip 1
  }
  if {!$skip} {
    lappend roots $net
  }
}

set rebuilt 0
set critical_inputs 0
set removed 0
set added 0
set deepest 0
foreach net $roots {
  lassign [reached $net] inputs buffers usable depth
  if {!$usable || [llength $inputs] <= $tree_min || $depth < $tree_depth} {
    continue
  }
  set root_name [$net getName]
  set items {}
  foreach iterm $inputs {
    lappend items [list {*}[input_item $iterm] [input_slack $iterm]]
  }
  foreach item $items {
    [lindex $item 0] disconnect
  }
  set inner_nets {}
  foreach inst $buffers {
    lappend inner_nets [[output_of $inst] getNet]
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach inner $inner_nets {
    if {[llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} {
      odb::dbNet_destroy $inner
    } else {
      utl::error FLW 973 "Net [$inner getName] of a removed placement buffer still has pins."
    }
  }
  # Inputs within FANOUT_TREE_CRITICAL_PS of setup slack, read before the
  # edit, get buffers driven by the net's own driver, one level deep.
  set critical {}
  set others {}
  foreach item $items {
    if {[lindex $item 3] < $tree_critical} {
      lappend critical $item
    } else {
      lappend others $item
    }
  }
  set prefix fanout_tree_$rebuilt
  set fast {}
  if {[llength $critical] > 0} {
    set fast_groups [split_items $critical $tree_limit $tree_span]
    if {[llength $fast_groups] <= $tree_limit / 2} {
      set fast [drive_level $fast_groups ${prefix}_fast]
    } else {
      set others $items
    }
  }
  incr added [llength $fast]
  set level 0
  set level_inputs {}
  if {[llength $others] > 0} {
    set level_inputs [drive_level [split_items $others $tree_limit $tree_span] ${prefix}_$level]
    incr added [llength $level_inputs]
    while {[llength $level_inputs] > $tree_limit - [llength $fast]} {
      incr level
      set level_inputs [drive_level [split_items $level_inputs [expr {$tree_limit - [llength $fast]}] 0] ${prefix}_$level]
      incr added [llength $level_inputs]
    }
  }
  foreach item [concat $fast $level_inputs] {
    [lindex $item 0] connect $net
  }
  incr critical_inputs [llength $critical]
  set deepest [expr {max($deepest, $level + 1)}]
  if {[llength $inputs] > 300} {
    utl::info FLW 971 [format "Fanout tree %s: %d inputs, %d placement buffers removed, %d levels." \
      $root_name [llength $inputs] [llength $buffers] [expr {$level + 1}]]
  }
  incr rebuilt
}
global_connect
utl::info FLW 972 "Fanout trees on $rebuilt nets: $removed placement buffers removed, $added tree buffers, at most $deepest levels, $critical_inputs critical inputs one level deep."
