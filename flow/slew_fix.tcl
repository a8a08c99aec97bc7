# SLEW ON THE DETAILED ROUTES
# Clock leaves and signal nets are sized on the global routes
# (flow/leaf_resize.tcl, flow/grt_repair.tcl), and the detailed route then
# lengthens some of them past what that sizing allowed for. In release-6
# one response queue gate copy's leaf read under 70 ps at SS on the global
# routes and 217 ps routed (157 um of wire for five registers 12 by 22 um
# apart, on M2 to M7), and three gate enable nets read up to 555 ps at SS
# against the libraries' 320. This stage mends every such leaf and net on
# the routed database (5_2_route.odb, from flow/route_fix.tcl), with its
# parasitics extracted in a session of its own (flow/extract.tcl):
# - each clock leaf driver (gate copy or clock_leaf_* buffer) whose
#   registers see over SLEW_FIX_CLOCK_SLEW ps at SS takes the smallest larger
#   size of its list that meets it on these parasitics, or else is split in
#   two at the same depth (flow/net_repair.tcl);
# - the driver of each signal net with a pin over SLEW_FIX_DATA_SLEW ps at SS
#   takes the smallest larger size of its function and flavour that meets
#   it, or else the net's sinks over SLEW_FIX_SPLIT um from its driver get a
#   buffer for each group of them SLEW_FIX_SPLIT um across.
# The new and changed cells are legalized with every other cell locked,
# incremental global routing gives their nets new guides, and their nets'
# wires are destroyed; flow/eco_route.tcl routes them again in a session of
# its own.
# The stage runs it twice, since the reroute lengthens a few nets again:
# in release-7 two gate enable nets that the first pass left under 256 ps
# read up to 396 ps at SS once routed. SLEW_FIX_FROM, SLEW_FIX_SPEF and
# SLEW_FIX_TO name the databases and extraction of a pass, and
# SLEW_FIX_PREFIX the names of the cells that it adds. The nets that lose
# their wires are listed in SLEW_FIX_TO with .nets appended.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLEW_FIX_FROM) 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/sram_names.tcl
source $::env(FLOW_DIR)/net_repair.tcl
set ::rerouted_nets [dict create]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SLEW_FIX_SPEF)
}

proc slew_report {title} {
  puts "SLEW FIX $title"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -format end
}
slew_report "before"

set block [ord::get_db_block]
set before [cell_snapshot]
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# CLOCK LEAVES
set prefix $::env(SLEW_FIX_PREFIX)
clone_clock_leaves $::env(SLEW_FIX_CLOCK_SLEW) ${prefix}_leaf 1

# SIGNAL NETS
# Sizes of a cell: the masters of the same function and flavour (the name
# up to its drive strength, and its suffix) with the same pin names, by
# width, leaving out the flow's unused cells.
set name_re {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f|DC)?_ASAP7_75t_(L|SL|R)$}
proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

proc drive_sizes {master} {
  global name_re
  if {![regexp $name_re [$master getName] -> base drive variant flavour]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp $name_re [$other getName] -> other_base d v other_flavour]
          && $other_base eq $base && $other_flavour eq $flavour && [usable [$other getName]]
          && [pin_names $other] eq [pin_names $master]
          && [get_lib_cells -quiet */[$other getName]] ne ""} {
        lappend sizes [list $other [$other getWidth]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 $sizes] {lindex $entry 0}]
}

proc sink_iterms {net} {
  return [lindex [net_ends $net] 1]
}

# Signal nets with a sink over the limit, worst first.
proc slow_nets {limit} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [net_ends $net] driver sinks
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    set worst [expr {[worst_sink_slew $sinks]}]
    if {$worst > $limit} {
      lappend slow [list $net $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

set limit $::env(SLEW_FIX_DATA_SLEW)
set slow [slow_nets $limit]
set resized 0
set split 0
foreach entry $slow {
  lassign $entry net worst
  set driver [[lindex [net_ends $net] 0] getInst]
  set master [$driver getMaster]
  set sizes [drive_sizes $master]
  set start [lsearch -exact $sizes $master]
  set met 0
  if {$start >= 0} {
    foreach size [lrange $sizes [expr {$start + 1}] end] {
      $driver swapMaster $size
      set now [expr {[worst_sink_slew [sink_iterms $net]]}]
      if {$now <= $limit} {
        set met 1
        break
      }
    }
  }
  if {$met} {
    incr resized
    utl::info FLW 1001 [format "%s (%.1f ps at SS): %s from %s to %s, %.1f ps." [$net getName] $worst \
      [$driver getName] [$master getName] [[$driver getMaster] getName] $now]
    continue
  }
  $driver swapMaster $master
  set added [split_far_sinks $net [sink_iterms $net] $::env(SLEW_FIX_SPLIT) $::env(SLEW_FIX_SPLIT) \
    $::env(SLEW_FIX_BUFFER) ${prefix}_far_ "[format %.1f $worst] ps at SS"]
  if {$added == 0} {
    utl::error FLW 1002 "[$net getName] ([format %.1f $worst] ps at SS): no larger size meets $limit ps\
      and no sink lies over $::env(SLEW_FIX_SPLIT) um from its driver."
  }
  incr split
}
utl::info FLW 1003 "[llength $slow] signal nets over $limit ps at SS: $resized drivers resized, $split nets split."

# LEGALIZING AND TOUCHED NETS
legalize_changed $before
set touched [destroy_touched_wires $before]
global_route -end_incremental

set list [open $::env(RESULTS_DIR)/$::env(SLEW_FIX_TO).nets w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
orfs_write_db $::env(RESULTS_DIR)/$::env(SLEW_FIX_TO)
