# REPAIR ON THE GLOBAL ROUTES
# Slew, capacitance, setup and hold are repaired here on the global routes'
# parasitics, the last view before detailed routing in which cells can still
# be added. Without it the routed database kept the weak drivers that the
# placement estimate had passed (run signoff-4: 452 slew and 25 capacitance
# misses at SS), and the flavour swaps alone had to close setup and hold.
# Each repair is bounded in passes and buffers, and its time is reported.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing

proc scene_slack {scene delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc violator_count {check file} {
  report_check_types -$check -violators -scenes slow > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc grt_figures {title} {
  puts "GRT REPAIR $title"
  puts "setup slow: [scene_slack slow max]"
  puts "hold fast: [scene_slack fast min]"
  puts "hold slow: [scene_slack slow min]"
  report_tns
  set prefix $::env(REPORTS_DIR)/5_1_grt_repair_${title}
  puts "slow corner violators: [violator_count max_slew ${prefix}_slew.rpt] slew,\
    [violator_count max_capacitance ${prefix}_capacitance.rpt] capacitance"
}

proc timed {label args} {
  set start [clock seconds]
  set status [catch {uplevel 1 $args} message]
  utl::info FLW 850 [format "%s took %d s." $label [expr {[clock seconds] - $start}]]
  if {$status} {
    utl::warn FLW 851 "$label stopped: $message"
  }
}

# SPLITS OF SLOW NETS
# repair_design judges its buffering on its own Steiner estimate of a net,
# so a net whose global route is longer than that estimate can keep its
# slew miss through every pass. In run release-4 two BUFx3 placement
# buffers in the response queue, each on ten pins over about 32 x 20 um,
# read 365 to 372 ps at their far pins on the global routes after both
# repairs (320 allowed) and up to 406 ps at sign-off. A signal net with a
# load pin over GRT_SPLIT_SLEW ps at the slow corner on the global routes
# is split in two along the longer side of its loads' box, and a
# GRT_SPLIT_BUFFER on the net, at the centre of the farther half, takes that
# half. A copy of the driver on its own input instead, tried on fresh global
# routes of release-4's database, loaded weak upstream drivers with long
# wires (570 ps at one copy's input), so the driver's input is left as it
# is. The legalizer and the incremental global route follow.
proc split_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc split_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [split_pin_xy $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc split_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Lists {net driver loads worst} for each signal net with a load pin over
# the bound; a net driven by a port or a macro is counted apart.
proc split_candidates {bound} {
  set candidates {}
  set unsplittable 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [split_sta_pin $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $bound} {
      continue
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      utl::warn FLW 872 [format "%s: %.1f ps at a load, not split (driver %s, %d loads)." \
        [$net getName] $worst [expr {$driver eq "" ? "a port" : [[$driver getInst] getName]}] [llength $loads]]
      incr unsplittable
      continue
    }
    lappend candidates [list $net $driver $loads $worst]
  }
  return [list $candidates $unsplittable]
}

proc split_halves {iterms} {
  set xs [lmap iterm $iterms {lindex [split_pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [split_pin_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [split_pin_xy $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] \
    [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
}

# A net of one load gets a GRT_SPLIT_BUFFER halfway to it.
proc split_slow_nets {round} {
  set start [clock seconds]
  lassign [split_candidates $::env(GRT_SPLIT_SLEW)] candidates unsplittable
  set buffers 0
  set index 0
  foreach candidate $candidates {
    lassign $candidate net driver loads worst
    set origin [split_pin_xy $driver]
    if {[llength $loads] == 1} {
      set second $loads
      set xy [split_centre [list $driver [lindex $loads 0]]]
    } else {
      lassign [split_halves $loads] first second
      if {[split_distance $origin [split_centre $first]] > [split_distance $origin [split_centre $second]]} {
        lassign [list $second $first] first second
      }
      set xy [split_centre $second]
    }
    set name [format "grt_split_%d_%d" $round $index]
    insert_buffer -buffer_cell $::env(GRT_SPLIT_BUFFER) -load_pins [lmap iterm $second {split_sta_pin $iterm}] \
      -location $xy -buffer_name $name -net_name ${name}_net
    incr buffers
    utl::info FLW 870 [format "%s (%.1f ps at a load): %s at (%.1f, %.1f) um takes %d of its %d loads." \
      [$net getName] $worst $name {*}$xy [llength $second] [llength $loads]]
    incr index
  }
  utl::info FLW 871 [format "Split round %d: %d nets over %s ps at SS, %d buffers, %d not splittable,\
    %d s." $round [llength $candidates] $::env(GRT_SPLIT_SLEW) $buffers \
    $unsplittable [expr {[clock seconds] - $start}]]
  return [llength $candidates]
}

# The buffers go in by the resizer, as repair_design's do, ahead of the
# incremental route. Cells made in odb instead left the resizer's
# parasitics inconsistent, and every later repair stopped (EST-0104).
proc split_and_route {round displacement} {
  if {[split_slow_nets $round] > 0} {
    global_route -start_incremental
    detailed_placement -max_displacement $displacement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_split_$round.rpt
    estimate_parasitics -global_routing
  }
}

grt_figures "before"

# A repair buffer on a macro pin's net can land in a channel between two
# macros, which has no rows, up to 35 um from the nearest one (DPL-0036 on
# two read data buffers of the request queue). The legalizer may move cells
# that far here.
set displacement $::env(GRT_PLACE_DISPLACEMENT)

# The scan enables stay out of the repair, as in the tree step, so that
# shift paths are repaired too.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

# SLEW AND CAPACITANCE
# The margins cover the step from the global routes to the extracted wires,
# and the fanout limit is the tree repair's (REPAIR_MAX_FANOUT).
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
timed "repair_design" repair_design -slew_margin $::env(GRT_SLEW_MARGIN) \
  -cap_margin $::env(GRT_CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt
estimate_parasitics -global_routing
split_and_route 1 $displacement

# SETUP AND HOLD
# Hold buffers go in after setup and are capped, then setup is repaired
# again with them kept, as in the tree step.
timed "setup repair" repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) \
  -max_passes $::env(GRT_SETUP_PASSES) -verbose
timed "hold repair" repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) \
  -setup_margin $::env(GRT_SETUP_MARGIN) -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) \
  -max_passes $::env(GRT_HOLD_PASSES) -verbose
timed "setup repair after hold" repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) \
  -max_passes $::env(GRT_SETUP_PASSES) -skip_buffer_removal -verbose

# SLEW AND CAPACITANCE AGAIN
# The timing repairs resize and add loads after the electrical repair. In
# run release-3 five slew misses were left on the global routes, two of
# them at 345 ps (320 allowed) on a BUFx2 placement buffer's net of ten
# pins in the response queue, which read 403 ps once routed: the worst
# electrical miss at sign-off. A second pass with the same margins
# repairs what the timing repairs left.
timed "repair_design after timing" repair_design -slew_margin $::env(GRT_SLEW_MARGIN) \
  -cap_margin $::env(GRT_CAP_MARGIN) -verbose
source $::env(FLOW_DIR)/leaf_resize.tcl
read_sdc $::env(FLOW_SDC_FILE)

global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
split_and_route 2 $displacement
check_placement -verbose

# LAST PASS
# The leaf resize moves clock arrivals after the hold repair, and a split
# buffer can still see a slow input where the driver is weak. In run
# release-6's first pass the stage ended at hold -38.3 ps on a scan input
# (+1.2 ps after the hold repair) and 14 slew violators, the worst 393 ps at
# a round 2 split buffer's input. One more electrical, hold and setup repair
# on these routes, then a last split round, close what the second round left.
timed "last repair_design" repair_design -slew_margin $::env(GRT_SLEW_MARGIN) \
  -cap_margin $::env(GRT_CAP_MARGIN) -verbose
timed "last hold repair" repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) \
  -setup_margin $::env(GRT_SETUP_MARGIN) -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) \
  -max_passes $::env(GRT_HOLD_PASSES) -verbose
timed "last setup repair" repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) \
  -max_passes $::env(GRT_SETUP_PASSES) -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_last.rpt
check_placement -verbose
estimate_parasitics -global_routing
split_and_route 3 $displacement
check_placement -verbose

grt_figures "after"
