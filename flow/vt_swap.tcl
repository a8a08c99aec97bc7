source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_slew_fix.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/sram_names.tcl
source $::env(FLOW_DIR)/wire_check.tcl
set wires_before [wire_signature]

# PARASITICS
# From flow/extract.tcl, run in a session of its own: this database is
# written at the end, and extraction would split its wires.
set spef $::env(RESULTS_DIR)/5_3_vt_swap.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# SWAP TO SLVT
# Cells on failing setup paths take their SLVT twin. The twins have the
# same outline and pin shapes, so the routing stands as it is and no cell
# moves. A cell whose output, or whose endpoint pin, has less than
# VT_SWAP_HOLD_GUARD ps of hold slack keeps its flavour, since the swap
# speeds up its hold paths and changes the register's hold time.
set block [ord::get_db_block]
set hold_guard $::env(VT_SWAP_HOLD_GUARD)

proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc twin {master suffix} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$suffix" twin_name] || $twin_name eq $name} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""} {
    return ""
  }
  if {[pin_shapes $master] ne [pin_shapes $twin]} {
    utl::warn FLW 991 "$twin_name differs from $name in outline or pins, not used."
    return ""
  }
  return $twin
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_slack {inst min_max} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells on the paths, and the endpoint pins among their inputs. An
# endpoint's register swaps too: its twin's setup and hold times differ by a
# few ps, so its endpoint pin must keep the same guard on the other check as
# its outputs do. Clock gates and cells that drive a clock keep theirs.
proc path_cells {paths} {
  global endpoint_pins
  set cells [dict create]
  array unset endpoint_pins
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {![drives_clock $inst]} {
        dict set cells [$inst getName] $inst
      }
    }
    set end [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm ne "NULL" && $iterm ne ""} {
      lappend endpoint_pins([[$iterm getInst] getName]) [get_full_name $end]
    }
  }
  return $cells
}

proc endpoint_slack {name min_max} {
  global endpoint_pins
  set worst 1e6
  if {[info exists endpoint_pins($name)]} {
    foreach pin_name $endpoint_pins($name) {
      set slack [get_property [get_pins $pin_name] slack_$min_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Slacks are read before any swap of a round, since each swap makes the
# next query recompute the whole design's required times.
proc swap_round {cells suffix check guard} {
  global twins
  set chosen {}
  dict for {name inst} $cells {
    set key "[[$inst getMaster] getName]/$suffix"
    if {![info exists twins($key)]} {
      set twins($key) [twin [$inst getMaster] $suffix]
    }
    if {$twins($key) eq "" || [output_slack $inst $check] < $guard || [endpoint_slack $name $check] < $guard} {
      continue
    }
    lappend chosen [list $inst $twins($key)]
  }
  foreach pair $chosen {
    [lindex $pair 0] swapMaster [lindex $pair 1]
  }
  return [llength $chosen]
}

# CLOCK TREES TO SLVT
# Every cell of the trees of the clocks in VT_SWAP_CLOCK_TREES (buffers
# and clock gates whose output drives a clock net and whose inputs only
# those clocks reach) takes its SLVT twin, ahead of the setup rounds, which
# leave cells that drive a clock alone. The whole tree changes at once, so
# that its branches stay balanced. The rounds' hold guard does not apply
# here: the hold rounds below judge the result.
proc tree_clocks {inst} {
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL"} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  return [lsort -unique $clocks]
}

array set twins {}
set tree_swaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![drives_clock $inst]} {
    continue
  }
  set clocks [tree_clocks $inst]
  if {[llength $clocks] == 0} {
    continue
  }
  set ours 1
  foreach clock $clocks {
    if {$clock ni $::env(VT_SWAP_CLOCK_TREES)} {
      set ours 0
    }
  }
  if {!$ours} {
    continue
  }
  set key "[[$inst getMaster] getName]/SL"
  if {![info exists twins($key)]} {
    set twins($key) [twin [$inst getMaster] SL]
  }
  if {$twins($key) ne ""} {
    lappend tree_swaps [list $inst $twins($key)]
  } elseif {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    utl::warn FLW 908 "[$inst getName] ([[$inst getMaster] getName]) has no SLVT twin and keeps its flavour."
  }
}
foreach pair $tree_swaps {
  [lindex $pair 0] swapMaster [lindex $pair 1]
}
utl::info FLW 909 "[llength $tree_swaps] cells of the $::env(VT_SWAP_CLOCK_TREES) tree to SLVT."
report_worst_slack -max
report_worst_slack -min

# No global_route -start_incremental around the swaps: its end destroys
# the detailed wires of every net whose cells changed (run route-7).
# Rounds aim at VT_SWAP_SETUP_MARGIN ps, and go on until no endpoint is
# under it, no cell on their paths can change or VT_SWAP_ROUNDS is reached.
# Each takes the VT_SWAP_ENDPOINT_PATHS worst paths to every endpoint, since
# the next path to the same endpoint is often only a few ps behind.
# Slacks and margins are in the libraries' unit, ps.
set setup_margin $::env(VT_SWAP_SETUP_MARGIN)
set swapped 0
set failing 0
for {set round 1} {$round <= $::env(VT_SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count $::env(VT_SWAP_PATHS) -endpoint_path_count $::env(VT_SWAP_ENDPOINT_PATHS) -sort_by_slack]
  set failing [llength $paths]
  if {$failing == 0} {
    break
  }
  set count [swap_round [path_cells $paths] SL min $hold_guard]
  incr swapped $count
  utl::info FLW 992 "Setup round $round: $failing paths under $::env(VT_SWAP_SETUP_MARGIN) ps, $count cells to SLVT."
  report_worst_slack -max
  if {$count == 0} {
    break
  }
}
# SWAP TO RVT
# Cells on failing hold paths take their slower RVT twin where setup
# keeps VT_SWAP_SETUP_GUARD ps at their outputs.
set setup_guard $::env(VT_SWAP_SETUP_GUARD)
set slowed 0
for {set round 1} {$round <= $::env(VT_SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 \
    -group_path_count $::env(VT_SWAP_PATHS) -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set count [swap_round [path_cells $paths] R max $setup_guard]
  incr slowed $count
  utl::info FLW 994 "Hold round $round: [llength $paths] failing endpoints, $count cells to RVT."
  report_worst_slack -min
  if {$count == 0} {
    break
  }
}
utl::info FLW 993 "$swapped cells swapped to SLVT for setup, $slowed to RVT for hold."
set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
  -group_path_count $::env(VT_SWAP_PATHS) -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] > 0} {
  utl::warn FLW 995 "[llength $paths] endpoints stay under the $::env(VT_SWAP_SETUP_MARGIN) ps setup margin after the swaps, worst [format %.2f [get_property [lindex $paths 0] slack]] ps."
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Every signal net keeps its wires, encoded as they were.
check_routed_nets
check_wire_signature $wires_before

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
