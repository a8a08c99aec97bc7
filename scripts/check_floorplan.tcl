# Holds the floorplan and the placed design to the floorplan and scan
# targets. Runs through the flow's "run" target, so the flow's settings are
# in the environment. CHECK_CASE names a script that spoils the loaded
# design first, to show that the check fails.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures 0
set passes 0

proc verdict {ok item detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $item: $detail"
  } else {
    incr failures
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_physical {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

# UTILIZATION AT FLOORPLAN
# Taken after the scan swap and before the taps, from the floorplan step.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [master_area [$inst getMaster]]}]
}
set utilization [expr {100.0 * $area / $core_width / $core_height}]
verdict [expr {abs($utilization - $::env(CORE_UTILIZATION_TARGET)) <= 1.0}] utilization \
  [format "%.2f%% of a %.3f x %.3f um core (target %s%%)" $utilization $core_width $core_height \
    $::env(CORE_UTILIZATION_TARGET)]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.05}] outline \
  [format "aspect %.3f, long side south (target %s)" $aspect $::env(CORE_ASPECT)]
odb::dbDatabase_destroy $floorplan

# PLACED DESIGN
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO_UM)

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Spoiling the design with $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 10}] macro_count "[llength $macros] macros"

foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed/$name [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict $inside macro_in_core/$name [format "(%.3f %.3f) (%.3f %.3f)" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  verdict [expr {[$box yMax] == [$core yMax]}] macro_flush_north/$name \
    [format "top %.3f, core top %.3f" [um [$box yMax]] [um [$core yMax]]]
  verdict [expr {[$inst getOrient] in {R0 MY}}] macro_orientation/$name [$inst getOrient]

  # Signal pins on M4 tracks
  set grid [$block findTrackGrid [$tech findLayer M4]]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach {ok x y} [$iterm getAvgXY] {}
    if {(($y - $origin) % $step) != 0} {
      incr off_track
    }
  }
  verdict [expr {$off_track == 0}] macro_pins_on_track/$name "$off_track signal pins off the M4 tracks"
}

# Overlap and spacing, halos included
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$gap < 2 * $halo - 0.001} {
      verdict 0 macro_spacing "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are [format %.3f $gap] um apart"
    }
  }
}
verdict 1 macro_spacing "no two macros closer than twice the halo ($halo um)"

# Pin edges facing channels. A macro's pin side comes from its placed pins;
# its neighbour on that side must face it with its own pins, across the
# channel width given for that pair.
proc pin_side {inst} {
  set sum 0.0
  set n 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach {ok x y} [$iterm getAvgXY] {}
    set sum [expr {$sum + $x}]
    incr n
  }
  set box [$inst getBBox]
  return [expr {$sum / $n > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

proc neighbour {inst side macros} {
  set box [$inst getBBox]
  set best ""
  set best_gap 1e18
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$side eq "east" ? [$obox xMin] - [$box xMax] : [$box xMin] - [$obox xMax]}]
    if {$gap >= 0 && $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return [list $best [um $best_gap]]
}

proc macros_matching {pattern macros} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set far_bank_pair [concat {*}[lmap pattern [lrange $::env(MACRO_BANKS) 2 3] {macros_matching $pattern $macros}]]
foreach inst $macros {
  set side [pin_side $inst]
  lassign [neighbour $inst $side $macros] other gap
  set name [$inst getName]
  if {$other eq ""} {
    verdict 0 macro_channel/$name "pins face the $side with no macro across a channel"
    continue
  }
  set facing [expr {[pin_side $other] eq ($side eq "east" ? "west" : "east")}]
  set wanted [expr {[string match *fakeram* [[$inst getMaster] getName]] ? $::env(BANK_CHANNEL_UM) : $::env(QUEUE_CHANNEL_UM)}]
  if {$inst in $far_bank_pair} {
    set wanted $::env(FAR_BANK_CHANNEL_UM)
  }
  verdict [expr {$facing && $gap >= $wanted - 0.001}] macro_channel/$name \
    [format "pins face %s across %.3f um (at least %s) to %s, whose pins face back: %s" \
      $side $gap $wanted [$other getName] [expr {$facing ? "yes" : "no"}]]
}

# The wide channel belongs to the bank pair farther from the tracker.
set sum_x 0.0
set n 0
foreach inst [$block getInsts] {
  if {[string match u_tracker/* [$inst getName]]} {
    set sum_x [expr {$sum_x + [[$inst getBBox] xMin]}]
    incr n
  }
}
if {$n > 0 && [llength $far_bank_pair] == 2} {
  set tracker_x [expr {$sum_x / $n}]
  set near_bank_pair [concat {*}[lmap pattern [lrange $::env(MACRO_BANKS) 0 1] {macros_matching $pattern $macros}]]
  proc pair_distance {pair x} {
    set a [[lindex $pair 0] getBBox]
    set b [[lindex $pair 1] getBBox]
    return [expr {abs(([$a xMax] + [$b xMin]) / 2.0 - $x)}]
  }
  verdict [expr {[pair_distance $far_bank_pair $tracker_x] > [pair_distance $near_bank_pair $tracker_x]}] \
    far_bank_pair [format "tracker cells centre at x = %.1f um" [um $tracker_x]]
} else {
  verdict 0 far_bank_pair "no tracker cells or no far bank pair found"
}

# KEEP-OUTS
set bad_rows 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $::dbu) - 1}]
    if {[$rbox xMax] > [$box xMin] - $margin && [$rbox xMin] < [$box xMax] + $margin
        && [$rbox yMax] > [$box yMin] - $margin && [$rbox yMin] < [$box yMax] + $margin} {
      incr bad_rows
    }
  }
}
verdict [expr {$bad_rows == 0}] keepout_rows "$bad_rows rows inside a macro halo of $halo um"

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {name} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_box $name] x0 y0 x1 y1
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    lane* - rx_clk* - rx_rst_n* { set edge south }
    mreq_* - mrsp_* - core_clk - core_rst_n { set edge north }
    tx_* { set edge west }
    reg_* - scan_* { set edge east }
    default { set edge "" }
  }
  if {[pin_box $name] eq "" || [pin_edge $name] ne $edge} {
    lappend wrong "$name ([expr {[pin_box $name] eq "" ? "unplaced" : [pin_edge $name]}], wanted $edge)"
  }
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins on the wrong edge [lrange $wrong 0 4]"

proc x_span {names} {
  set low 1e18
  set high -1e18
  foreach name $names {
    lassign [pin_box $name] x0 y0 x1 y1
    set low [expr {min($low, $x0)}]
    set high [expr {max($high, $x1)}]
  }
  return [list $low $high]
}

set previous_high -1e18
set quarter [expr {[$core dx] / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match lane${lane}_* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lassign [x_span $names] low high
  lassign [x_span [list rx_clk$lane rx_rst_n$lane]] clock_low clock_high
  set in_quarter [expr {$low >= [$core xMin] + $lane * $quarter && $high <= [$core xMin] + ($lane + 1) * $quarter}]
  set beside [expr {$clock_low >= $low - 2000 && $clock_high <= $high + 2000}]
  verdict [expr {$low > $previous_high && $in_quarter && $beside}] lane_order/$lane \
    [format "lane %d pins %.1f to %.1f um, clock and reset %.1f to %.1f um" $lane [um $low] [um $high] \
      [um $clock_low] [um $clock_high]]
  set previous_high $high
}

set names_mreq {}
set names_mrsp {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match mreq_* $name]} { lappend names_mreq $name }
  if {[string match mrsp_* $name]} { lappend names_mrsp $name }
}
lassign [x_span $names_mreq] mreq_low mreq_high
lassign [x_span $names_mrsp] mrsp_low mrsp_high
lassign [x_span {core_clk core_rst_n}] clock_low clock_high
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
verdict [expr {$mreq_high < $middle && $mrsp_low > $middle && $clock_low > $mreq_high && $clock_high < $mrsp_low}] \
  north_order [format "mreq %.1f to %.1f, core_clk and core_rst_n %.1f to %.1f, mrsp %.1f to %.1f um" \
    [um $mreq_low] [um $mreq_high] [um $clock_low] [um $clock_high] [um $mrsp_low] [um $mrsp_high]]

# LANE REGIONS
for {set lane 0} {$lane < 4} {incr lane} {
  set region [$block findRegion lane$lane]
  if {$region eq "NULL"} {
    verdict 0 lane_region/$lane "no region"
    continue
  }
  # The fence holds the front end's synthesized cells. Buffers that the
  # resizer adds later take names in the same hierarchy but join no group,
  # so the members are taken from the region's group.
  set outside 0
  set members 0
  set box [lindex [$region getBoundaries] 0]
  set group_insts {}
  foreach group [$block getGroups] {
    if {[$group getName] eq "lane$lane"} {
      set group_insts [$group getInsts]
    }
  }
  foreach inst $group_insts {
    incr members
    set cbox [$inst getBBox]
    set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
    set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
    if {$cx < [$box xMin] || $cx > [$box xMax] || $cy < [$box yMin] || $cy > [$box yMax]} {
      incr outside
    }
  }
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match lane${lane}_* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lassign [x_span $names] low high
  set under [expr {[$box xMin] <= $high && [$box xMax] >= $low && [$box yMin] == [$core yMin]}]
  verdict [expr {$members > 0 && $outside == 0 && $under}] lane_region/$lane \
    [format "%d front end cells, %d outside the region (%.1f %.1f) (%.1f %.1f), under the lane pins: %s" \
      $members $outside [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [expr {$under ? "yes" : "no"}]]
}

# SCAN
set plain {}
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    lappend scan $inst
  }
}
verdict [expr {[llength $plain] == 0 && [llength $scan] > 0}] scan_swap \
  "[llength $scan] scan flops, [llength $plain] plain flops [lrange $plain 0 3]"

set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst $scan {
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    incr loose
  }
}
verdict [expr {$loose == 0}] scan_enable "$loose scan flops with SE off scan_en"

# Each chain is traced from scan_in[k] through SI and QN to scan_out[k], on
# one clock. Buffers that placement added on the way are looked through.
proc reached_from {net} {
  set nets [list $net]
  set flops {}
  set ports {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $flops $ports]
}

set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set broken ""
  set reaches_out 0
  while {1} {
    lassign [reached_from $net] flops ports
    if {"scan_out\[$chain\]" in $ports} {
      set reaches_out 1
    }
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1} {
      set broken "forks into [llength $flops] scan inputs"
      break
    }
    set next [lindex $flops 0]
    if {[dict exists $visited [$next getName]]} {
      set broken "loops at [$next getName]"
      break
    }
    dict set visited [$next getName] $chain
    incr length
    foreach clock [get_property [get_pins "[$next getName]/CLK"] clocks] {
      if {[get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
      }
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "ends at [$next getName] with QN open"
      break
    }
  }
  set wanted [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}]
  verdict [expr {$broken eq "" && $reaches_out && $length > 0 && $clocks eq [list $wanted]}] scan_chain/$chain \
    "$length flops on [join $clocks ,] (wanted $wanted), reaches scan_out: [expr {$reaches_out ? "yes" : "no"}] $broken"
}
verdict [expr {[dict size $visited] == [llength $scan]}] scan_chains_complete \
  "[dict size $visited] of [llength $scan] scan flops on a chain"

# ROUTING LAYERS
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set bottom [$tech findLayer $::env(MIN_ROUTING_LAYER)]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [$bottom getRoutingLevel] >= 1 && [$bottom getRoutingLevel] <= 2}] \
  signal_layers "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] pin_layers "$high_pins signal pins above M7"

set layer [$tech findLayer M7]
set positions [[$block findTrackGrid $layer] getGridX]
set blocked 0
foreach x $positions {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && $x > [$box xMin] && $x < [$box xMax]
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      incr blocked
      break
    }
  }
}
set share [expr {100.0 * $blocked / [llength $positions]}]
verdict [expr {abs($share - 100.0 / 3) <= 1.0}] m7_reservation \
  [format "%d of %d M7 tracks blocked over the full height (%.1f%%)" $blocked [llength $positions] $share]

# The power grid keeps its M7 shapes out of the reserved stripes.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set intruding 0
set m7_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      incr m7_shapes
      foreach span $reserved {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          incr intruding
          break
        }
      }
    }
  }
}
verdict [expr {$m7_shapes > 0 && $intruding == 0}] m7_power \
  "$intruding of $m7_shapes power shapes on M7 inside the reserved stripes"

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne ($type eq "POWER" ? "VDD" : "VSS")} {
      incr unconnected
    }
  }
}
verdict [expr {$unconnected == 0}] supply_pins "$unconnected supply pins off VDD and VSS"

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
