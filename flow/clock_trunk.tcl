# CLOCK STRUCTURE
# Every clock is built here rather than by the tree builder, in the same
# form for gated and free registers. Each register hangs on one leaf
# driver: its clock gate copy, or a clock buffer over a group of free
# registers of the same size. Each SRAM clock pin gets a leaf buffer of its
# own beside it, since a two-port SRAM's read and write clock pins lie up to
# 37 um apart. Leaf drivers are grouped by location under branch buffers.
# core_clk's branch buffers hang on the taps of an X-tree from a buffer at
# the core's center. The lane clocks hang theirs on quarter levels from a
# buffer at the pin. Every path from a clock pin then passes the same number
# of stages. The builder balanced gated and free branches only by stacking
# buffers on the free ones (six levels to the gates, 439 ps of insertion
# and 123 ps of skew at SS in signoff-4).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "No master $name for the clock structure."
  }
  return $master
}

set leaf_gate_master [find_master $::env(CLOCK_LEAF_GATE)]
set leaf_buffer_master [find_master $::env(CLOCK_LEAF_BUFFER)]
set branch_master [find_master $::env(CLOCK_BRANCH_BUFFER)]
set trunk_master [find_master $::env(CLOCK_TRUNK_BUFFER)]
set macro_master [find_master $::env(CLOCK_MACRO_BUFFER)]

# Macro outlines with their halo, to keep new buffers out of them.
set ::clock_keepouts {}
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Moves a point inside a keep-out to the nearest of its edges, and into
# the core.
proc free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::clock_keepouts {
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

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Halves a list of {iterm x y} along the longer side of its bounding box
# until each part holds at most limit entries and, given a span, is at most
# that wide.
proc sinks_of_output {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return [list [$inst findITerm Y] $sinks]
}

proc split_by_location {items limit {span 0}} {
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
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

proc center {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Each group of entries gets a buffer of the master at its center, driving
# the group's inputs. Returns the buffers' input entries.
proc drive_groups {groups master prefix} {
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [center $group] x y
    set inst [clock_buffer ${prefix}_$index $master $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach entry $group {
      attach [lindex $entry 0] $net
    }
    lassign [$inst getLocation] x y
    lappend inputs [list [$inst findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Trunk levels above the branch buffers. Each level splits the entries
# into four groups of equal count, halving twice along the longer side,
# with a buffer at each group's center, until a group fits one buffer's
# fanout.
proc build_trunk {net entries prefix fanout} {
  if {[llength $entries] <= $fanout} {
    foreach entry $entries {
      attach [lindex $entry 0] $net
    }
    lappend ::trunk_nets [$net getName]
    return
  }
  set index 0
  foreach half [split_by_location $entries [expr {([llength $entries] + 1) / 2}]] {
    foreach group [split_by_location $half [expr {([llength $half] + 1) / 2}]] {
      lassign [center $group] x y
      set inst [clock_buffer ${prefix}_$index $::trunk_master $x $y]
      attach [$inst findITerm A] $net
      build_trunk [[$inst findITerm Y] getNet] $group ${prefix}_$index $fanout
      incr index
    }
  }
  lappend ::trunk_nets [$net getName]
}

# X-tree levels over a rectangle: each level drives a buffer at the center
# of each quarter that holds entries, so the wires of one level are equally
# long. Each buffer of the last level is a tap and drives branch buffers
# over groups of the entries in its quarter, so every leaf is reached
# through the same number of stages.
proc build_xtree {net x0 y0 x1 y1 levels entries prefix} {
  lappend ::trunk_nets [$net getName]
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  set index 0
  foreach quarter [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]] {
    lassign $quarter qx0 qy0 qx1 qy1
    set inside {}
    foreach entry $entries {
      lassign $entry iterm x y
      if {$x >= $qx0 && $x < $qx1 && $y >= $qy0 && $y < $qy1} {
        lappend inside $entry
      }
    }
    if {[llength $inside] == 0} {
      incr index
      continue
    }
    if {$levels > 1} {
      set inst [clock_buffer ${prefix}_$index $::trunk_master [expr {($qx0 + $qx1) / 2}] [expr {($qy0 + $qy1) / 2}]]
      attach [$inst findITerm A] $net
      build_xtree [[$inst findITerm Y] getNet] $qx0 $qy0 $qx1 $qy1 [expr {$levels - 1}] $inside ${prefix}_$index
      incr index
      continue
    }

    # TAPS
    # A quarter whose leaves need more than CLOCK_TAP_BRANCHES branch
    # buffers gets several taps side by side, so no tap is loaded more
    # than the others (the response queue's 128 entry gates share one
    # quarter).
    set branch_count [llength [split_by_location $inside $::branch_limit]]
    set tap_count [expr {($branch_count + $::tap_branches - 1) / $::tap_branches}]
    set part_size [expr {([llength $inside] + $tap_count - 1) / $tap_count}]
    set part_index 0
    foreach part [split_by_location $inside $part_size] {
      lassign [center $part] x y
      set tap [clock_buffer ${prefix}_${index}_$part_index $::trunk_master $x $y]
      attach [$tap findITerm A] $net
      set tap_net [[$tap findITerm Y] getNet]
      lappend ::trunk_nets [$tap_net getName]
      foreach entry [drive_groups [split_by_location $part $::branch_limit] $::branch_master \
        [string map {clock_trunk clock_branch} ${prefix}_${index}_$part_index]] {
        attach [lindex $entry 0] $tap_net
        lappend ::xtree_branches [[lindex $entry 0] getInst]
      }
      incr part_index
    }
    incr index
  }
}

set ::trunk_master $trunk_master
set ::trunk_nets {}
set ::xtree_branches {}
set ::branch_limit $::env(CLOCK_BRANCH_LEAVES)
set ::branch_master $branch_master
set ::tap_branches $::env(CLOCK_TAP_BRANCHES)
set leaf_limit $::env(CLOCK_LEAF_SINKS)
set leaf_span [expr {round($::env(GATE_CLONE_SPAN_UM) * $dbu)}]
set branch_limit $::env(CLOCK_BRANCH_LEAVES)
set trunk_fanout $::env(CLOCK_TRUNK_FANOUT)

foreach root {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set root_net [$block findNet $root]
  set gates {}
  set free {}
  array unset macro_pins
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_pins([$inst getName]) $iterm
    } elseif {[string match ICG* [$master getName]]} {
      $inst swapMaster $leaf_gate_master
      lappend gates [list $iterm {*}[location $iterm]]
    } else {
      lappend free [list $iterm {*}[location $iterm]]
    }
  }

  # LEAVES
  set leaves $gates
  lappend leaves {*}[drive_groups [split_by_location $free $leaf_limit $leaf_span] $leaf_buffer_master clock_leaf_$root]
  foreach name [lsort [array names macro_pins]] {
    set macro [$block findInst $name]
    set outline [$macro getBBox]
    foreach pin $macro_pins($name) {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x - [$outline xMin] < [$outline xMax] - $x} {
        set x [expr {[$outline xMin] - $halo - 1000}]
      } else {
        set x [expr {[$outline xMax] + $halo}]
      }
      set pin_name [[$pin getMTerm] getName]
      set inst [clock_buffer "sram_clock_[string map {/ _ . _ [ _ ] _ \\ {}} $name]_$pin_name" $macro_master $x $y]
      attach $pin [[$inst findITerm Y] getNet]
      lassign [$inst getLocation] x y
      lappend leaves [list [$inst findITerm A] $x $y]
    }
  }

  # TRUNK
  # core_clk's port drives the X-tree's first buffer at the core's center
  # directly. Each lane clock, a few hundred registers at the south edge,
  # gets a root buffer at its pin.
  set bterm [$root_net get1stBTerm]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {$root eq "core_clk"} {
    set center [clock_buffer clock_root_$root $trunk_master \
      [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    attach [$center findITerm A] $root_net
    build_xtree [[$center findITerm Y] getNet] [$core xMin] [$core yMin] [$core xMax] [$core yMax] \
      $::env(CLOCK_XTREE_LEVELS) $leaves clock_trunk_$root
    set branches $::xtree_branches
  } else {
    set root_inst [clock_buffer clock_root_$root $trunk_master \
      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    attach [$root_inst findITerm A] $root_net
    set branches [drive_groups [split_by_location $leaves $branch_limit] $branch_master clock_branch_$root]
    build_trunk [[$root_inst findITerm Y] getNet] $branches clock_trunk_$root $trunk_fanout
  }
  utl::info FLW 991 [format "%s: %d gate leaves, %d free registers in %d leaf groups, %d SRAMs, %d branches." \
    $root [llength $gates] [llength $free] [llength [split_by_location $free $leaf_limit $leaf_span]] \
    [llength [array names macro_pins]] [llength $branches]]
}
global_connect

# TRUNK WIRES
# Trunk nets get double spacing on every layer at the default widths. A
# double-width M5 wire breaks M5's rectangle-only rule where it meets a via,
# and detailed routing could not clear those markers. M6 allows no width
# between 0.032 and 0.16 um.
create_ndr -name clock_trunk \
  -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 992 "[llength $::trunk_nets] trunk nets with the clock_trunk rule."

# BALANCING
# Measured with the clocks propagated on placement parasitics, the wires at
# M5's resistance. Each leaf driver takes the size whose delay to its
# registers is nearest CLOCK_LEAF_DELAY ps within the slew limit. Then each
# branch that reaches its registers early gets delay buffers ahead of it,
# one for every CLOCK_DELAY_STEP ps it is ahead of the latest branch.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 993 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $value
}

proc sinks_of {inst} {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return [list $output $sinks]
}

proc latest_sink {inst} {
  lassign [sinks_of $inst] output sinks
  set latest -1e9
  foreach sink $sinks {
    set latest [expr {max($latest, [arrival $sink])}]
  }
  return $latest
}

# The slew is read at the registers, where sign-off checks it, since a
# leaf's wire adds to the edge at its far end.
proc worst_slew {sinks} {
  set worst 0.0
  foreach sink $sinks {
    set worst [expr {max($worst, [get_property [sta_pin $sink] slew_max])}]
  }
  return $worst
}

# Every leaf is tried in each size at once, so timing is updated once a
# size rather than once a leaf.
proc size_leaves {leaves candidates target slew_limit} {
  foreach master $candidates {
    foreach inst $leaves {
      $inst swapMaster $master
    }
    foreach inst $leaves {
      set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
      lassign [sinks_of $inst] output sinks
      set delay [expr {[latest_sink $inst] - [arrival $input]}]
      set slew [worst_slew $sinks]
      lappend trial($inst) [expr {$slew > $slew_limit ? 1000 + $slew : abs($delay - $target)}]
    }
  }
  foreach inst $leaves {
    set errors $trial($inst)
    set best [lsearch -real $errors [tcl::mathfunc::min {*}$errors]]
    $inst swapMaster [lindex $candidates $best]
  }
}

set gate_candidates [lmap name $::env(CLOCK_LEAF_GATES) {find_master $name}]
set buffer_candidates [lmap name $::env(CLOCK_LEAF_BUFFERS) {find_master $name}]
set gate_leaves {}
set buffer_leaves {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_leaves $inst
  } elseif {[string match clock_leaf_* [$inst getName]]} {
    lappend buffer_leaves $inst
  }
}
size_leaves $gate_leaves $gate_candidates $::env(CLOCK_LEAF_DELAY) $::env(CLOCK_LEAF_SLEW)
size_leaves $buffer_leaves $buffer_candidates $::env(CLOCK_LEAF_DELAY) $::env(CLOCK_LEAF_SLEW)

set delay_master [find_master $::env(CLOCK_DELAY_BUFFER)]
set step $::env(CLOCK_DELAY_STEP)
foreach root {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set branches {}
  foreach inst [$block getInsts] {
    if {[string match clock_branch_${root}_* [$inst getName]]} {
      set latest -1e9
      lassign [sinks_of $inst] output leaves
      foreach leaf $leaves {
        set latest [expr {max($latest, [latest_sink [$leaf getInst]])}]
      }
      lappend branches [list $inst $latest]
    }
  }
  set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
  foreach branch [lrange [lsort -real -decreasing -index 1 $branches] 0 9] {
    lassign $branch inst latest
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set siblings [llength [[[$inst findITerm A] getNet] getITerms]]
    puts [format "late branch %s %.1f ps, tap %s with %d pins" [$inst getName] $latest [[$driver getInst] getName] $siblings]
  }
  set added 0
  foreach branch $branches {
    lassign $branch inst latest
    set count [expr {int(round(($target - $latest) / $step))}]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set delay [clock_buffer "[$inst getName]_delay$index" $delay_master $x $y]
      set net [$input getNet]
      attach [$delay findITerm A] $net
      attach $input [[$delay findITerm Y] getNet]
      incr added
    }
  }
  utl::info FLW 994 [format "%s: latest branch at %.1f ps, %d delay buffers added." $root $target $added]
}
unset_propagated_clock [all_clocks]
