# DETAILED ROUTE OF AN EDIT OF THE ROUTED DATABASE
# Routes the nets whose wires flow/eco.tcl (the routed repair) or
# flow/slew_fix.tcl (the slew mend) removed, keeping every other wire.
# REROUTE_FROM and REROUTE_TO name the databases read and written in the
# results folder, REROUTE_STEM the router's report, REROUTE_FILL 1 places
# the fill cells, and REROUTE_END_ITERATION, when set, stops the router
# after that many passes; the defaults are the routed repair's. What the
# router leaves is mended as make route-fix mends the first route's
# (flow/route_fix.tcl): each cell under a violation moves by one site and
# the nets on it and on the violation are routed again, for at most
# ROUTE_FIX_END_ITERATION passes.
# flow/no_access_retry.sh runs it again when the router stops on pins
# without an access point (DRT-1231), with those pins listed in
# NO_ACCESS_LIST: the nets on their cells lose their wires too. The stage
# fails on a net left unrouted and on a violation left after the mend.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set from [setting REROUTE_FROM 5_4_eco_placed.odb]
set to [setting REROUTE_TO 5_4_eco.odb]
set stem [setting REROUTE_STEM 5_4_eco]
set fill [setting REROUTE_FILL 1]
set end_iteration [setting REROUTE_END_ITERATION ""]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $from 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/sram_names.tcl
source $::env(FLOW_DIR)/wire_check.tcl

source $::env(FLOW_DIR)/route_args.tcl
# The mend's procedures; flow/route_fix.tcl runs its own stage only where
# RESULTS_DIR is set.
set results_dir $::env(RESULTS_DIR)
unset ::env(RESULTS_DIR)
source $::env(FLOW_DIR)/route_fix.tcl
set ::env(RESULTS_DIR) $results_dir
unroute_no_access

# TRUNK RULES
# A net that keeps its wires loses its non-default rule for the route and
# gets it back before the database is written. With the clock trunk rule
# on, the router's first pass over release-6's untouched routed database
# counted 209 M2 spacing violations, nearly all on trunk nets at the
# supply rails, and 0 without it; sign-off's DRC passes those wires.
set kept_rules {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend kept_rules [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 1008 "[llength $kept_rules] routed nets without their non-default rule during the route."

set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/${stem}_drc.rpt
file delete -force $report
set passes [expr {$end_iteration eq "" ? {} : [list -droute_end_iter $end_iteration]}]
detailed_route -output_drc $report -verbose 1 {*}$passes {*}[stock_route_args]
set records [read_drc_report $report]
utl::info FLW 1006 "[llength $records] violations left by the detailed route of $from."

# MEND
# The router's database is kept first, so that a failed mend does not cost
# the route.
if {[llength $records] > 0} {
  set block [ord::get_db_block]
  file copy -force $report $::env(REPORTS_DIR)/${stem}_drt_drc.rpt
  foreach entry $kept_rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  orfs_write_db $::env(RESULTS_DIR)/${stem}_drt.odb
  foreach entry $kept_rules {
    [lindex $entry 0] setNonDefaultRule NULL
  }
  set nets [dict create]
  set moved [dict create]
  foreach record $records {
    lassign $record type names box layer
    utl::info FLW 942 "$type on $layer at $box between [join $names {, }]."
    foreach name $names {
      dict set nets [find_net_named $block $name] 1
    }
    foreach inst [cells_under $block $box] {
      if {[dict exists $moved $inst]} {
        continue
      }
      # A cell with no free site inside its nets' guides stays, and only
      # the nets are routed again (run eco-6).
      if {[catch {move_one_site $block $inst} step]} {
        utl::warn FLW 1007 "Cell [$inst getName] stays: $step"
        continue
      }
      dict set moved $inst 1
      utl::info FLW 943 "Cell [$inst getName] ([[$inst getMaster] getName]) moved by $step database units."
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets $net 1
        }
      }
    }
  }
  check_placement
  set destroyed 0
  foreach net [dict keys $nets] {
    incr destroyed [destroy_wire $net]
  }
  utl::info FLW 944 "[dict size $moved] cells moved; $destroyed nets to route again."
  detailed_route -output_drc $report -verbose 1 \
    -droute_end_iter $::env(ROUTE_FIX_END_ITERATION) {*}[stock_route_args]
  set left [read_drc_report $report]
  if {[llength $left] > 0} {
    utl::error FLW 1005 "[llength $left] violations left after the mend ($report)."
  }
}
foreach entry $kept_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
if {![design_is_routed]} {
  utl::error FLW 972 "Nets left unrouted after the detailed route of $from."
}
check_routed_nets
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

if {$fill} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/$to
