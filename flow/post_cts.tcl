# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf net of the ungated register
# tree of its clock. A leaf is a tree buffer's output that drives flops,
# and whose path back to the clock port passes no clock gate.
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match {*DFF*} [[[$iterm getInst] getMaster] getName]]
        || [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  set root [tree_root $net]
  if {$flops > 0 && $root ne ""} {
    lappend leaves [list $net $root [[$driver getInst] getLocation]]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net root location
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No leaf of the $root_name tree found for $inst_name/$pin_name."
  }
  $iterm connect $best
  utl::info FLW 942 "$inst_name/$pin_name joins [$best getName], [expr {$best_distance / 1000.0}] um from its driver."
}

# TIMING REPAIR
# Port budgets follow the mean clock arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_min_period
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Hold only. Setup repair after the tree took a minute a move at this size
# (30 moves in 30 minutes, WNS -73 to -50 ps), so setup is left to the
# routed database.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
