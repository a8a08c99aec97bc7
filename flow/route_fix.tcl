# MEND OF THE DETAILED ROUTER'S LAST VIOLATIONS
# Reads the router's database and report (5_2_route_drt.odb and
# 5_2_route_drt_drc.rpt, kept by make route). Each standard cell whose
# outline holds a violation moves by one site to a free place in its row,
# which gives its pins other access points; the wires of the nets on it and
# of the nets that the violation names are destroyed, and the detailed
# router routes them again on the routed database, for at most
# ROUTE_FIX_END_ITERATION passes. When the router stops on a pin without an
# access point (DRT-1231), flow/no_access_retry.sh runs the stage again with
# the nets on that pin's cell unrouted as well. It writes 5_2_route.odb, which the next
# stages read. The stage fails on a report line it cannot read, on a net or
# cell that the report names and the database lacks, on a cell with no free
# site beside it inside its nets' guides, and on any violation left.

# One record a violation: {type {net names} {x0 y0 x1 y1} layer}.
proc read_drc_report {path} {
  if {![file exists $path]} {
    utl::error FLW 934 "Router report $path is missing."
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set records {}
  set type ""
  set nets {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
      continue
    }
    if {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
      continue
    }
    set number_re {(-?[0-9.]+)}
    if {$type ne "" && [regexp "^bbox = \\($number_re, $number_re\\) - \\($number_re, $number_re\\) on Layer (\\S+)\$" \
          $line -> x0 y0 x1 y1 layer]} {
      lappend records [list $type $nets [list $x0 $y0 $x1 $y1] $layer]
      set type ""
      continue
    }
    utl::error FLW 935 "Router report $path, line $number not understood: $line"
  }
  if {$type ne ""} {
    utl::error FLW 936 "Router report $path ends inside a violation of type $type."
  }
  return $records
}

proc find_net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 937 "Net $name of the router report is not in the database."
  }
  return $net
}

# Standard cells whose outline holds the centre of the box (microns).
proc cells_under {block box} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set bbox [$inst getBBox]
    if {$x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
      lappend found $inst
    }
  }
  return $found
}

# Whether every pin of the cell, placed at x, lies in a guide of its net.
proc pins_in_guides {inst x} {
  set shift [expr {$x - [lindex [$inst getLocation] 0]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2 + $shift}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inside 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {$px >= [$g xMin] && $px <= [$g xMax] && $py >= [$g yMin] && $py <= [$g yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# Moves the cell by one site, left if that site is free, else right.
proc move_one_site {block inst} {
  lassign [$inst getLocation] x y
  set bbox [$inst getBBox]
  set width [[[$inst getMaster] getSite] getWidth]
  set row_found 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] == [$bbox yMin] && [$r xMin] <= [$bbox xMin] && [$r xMax] >= [$bbox xMax]} {
      set row_found 1
      break
    }
  }
  if {!$row_found} {
    utl::error FLW 938 "Cell [$inst getName] stands in no row."
  }
  foreach step [list -$width $width] {
    set x0 [expr {[$bbox xMin] + $step}]
    set x1 [expr {[$bbox xMax] + $step}]
    if {$x0 < [$r xMin] || $x1 > [$r xMax]} {
      continue
    }
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set o [$other getBBox]
      if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < [$bbox yMax] && [$o yMax] > [$bbox yMin]} {
        set free 0
        break
      }
    }
    if {$free && [pins_in_guides $inst [expr {$x + $step}]]} {
      $inst setLocation [expr {$x + $step}] $y
      return $step
    }
  }
  utl::error FLW 939 "Cell [$inst getName] has no free site beside it inside its nets' guides."
}

proc destroy_wire {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 940 "Net [$net getName] has no global route guides to route it again."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# The stage, at the top level of the session, where the flow's own
# procedures keep their globals.
if {[info exists ::env(RESULTS_DIR)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_2_route_drt.odb 5_1_grt.sdc
  source $::env(FLOW_DIR)/wire_check.tcl
  source $::env(FLOW_DIR)/route_args.tcl
  set block [ord::get_db_block]
  set records [read_drc_report $::env(REPORTS_DIR)/5_2_route_drt_drc.rpt]
  utl::info FLW 941 "[llength $records] violations left by the router."
  if {[llength $records] > 0} {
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
        set step [move_one_site $block $inst]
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
    incr destroyed [unroute_no_access]
    utl::info FLW 944 "[dict size $moved] cells moved; $destroyed nets to route again."

    set_propagated_clock [all_clocks]
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ROUTE_FIX_END_ITERATION) {*}[stock_route_args]
    set left [read_drc_report $::env(REPORTS_DIR)/5_route_drc.rpt]
    if {[llength $left] > 0} {
      utl::error FLW 945 "[llength $left] violations left after the mend (5_route_drc.rpt)."
    }
    if {![design_is_routed]} {
      utl::error FLW 946 "Nets left unrouted after the mend."
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_fix_antennas.log
  }
  check_routed_nets
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
