# ROUTED REPAIR
# Repairs the routed, flavour-swapped database with new and resized cells and
# routes again only the nets whose pins changed. The order follows the ECO
# rounds of run eco-3: parasitics from a SPEF written in another session
# (flow/extract.tcl), fill cells removed, incremental global routing around
# the edits, legalizing with every unchanged cell locked, the touched nets'
# wires destroyed, and a detailed route that keeps every other wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/sram_names.tcl
source $::env(FLOW_DIR)/wire_check.tcl
source $::env(FLOW_DIR)/net_repair.tcl
set ::rerouted_nets [dict create]

# PARASITICS
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
}
eco_report "before"

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set before [cell_snapshot]

remove_fillers
set_routing_layers -clock M4-M6
global_route -start_incremental

# PORT REGISTER CLOCKS
# Sign-off holds the registers on port paths to within 5% of the period
# (47.05 ps) of their clock's mean arrival at every corner. A port register further
# than ECO_PORT_SKEW ps from the mean at the slow corner gets its leaf
# driver resized to the candidate size that brings that leaf's port
# registers nearest the mean (run release-1: a reset synchronizer on a
# BUFx4f leaf, 52 ps late against 47.05).
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach pattern $::env(ECO_PORT_PATTERNS) {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 8 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $registers]
}

proc clock_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set clock [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {$clock eq "" || $arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lappend arrivals [list $name [get_full_name [lindex $clock 0]] $arrival]
  }
  return $arrivals
}

proc clock_means {names} {
  set means [dict create]
  foreach entry [clock_arrivals $names] {
    lassign $entry name clock arrival
    dict lappend means $clock $arrival
  }
  dict for {clock values} $means {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $clock [expr {$total / [llength $values]}]
  }
  return $means
}

# The largest distance of the given registers from their clocks' means.
proc worst_deviation {names means} {
  set worst 0.0
  foreach entry [clock_arrivals $names] {
    lassign $entry name clock arrival
    set worst [expr {max($worst, abs($arrival - [dict get $means $clock]))}]
  }
  return $worst
}

proc trim_port_leaves {} {
  set block [ord::get_db_block]
  set names [port_registers]
  set means [clock_means $names]
  set leaves [dict create]
  foreach entry [clock_arrivals $names] {
    lassign $entry name clock arrival
    set deviation [expr {$arrival - [dict get $means $clock]}]
    if {abs($deviation) <= $::env(ECO_PORT_SKEW)} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]
    set driver [[lindex [net_ends $net] 0] getInst]
    dict lappend leaves [$driver getName] $name
    utl::info FLW 962 [format "Port register %s is %.1f ps from its clock's mean, on %s." $name $deviation [$driver getName]]
  }
  dict for {leaf members} $leaves {
    set driver [$block findInst $leaf]
    set kind [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLOCK_LEAF_GATES" : "CLOCK_LEAF_BUFFERS"}]
    set best [$driver getMaster]
    set best_error [worst_deviation $members $means]
    foreach name $::env($kind) {
      set master [[ord::get_db] findMaster $name]
      $driver swapMaster $master
      set error [worst_deviation $members $means]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $driver swapMaster $best
    utl::info FLW 963 [format "%s: %s, its port registers within %.1f ps of the mean." $leaf [$best getName] $best_error]
  }
  utl::info FLW 964 "[llength $names] port registers, [dict size $leaves] leaves resized or kept."

  # A register that its leaf's size cannot bring within ECO_PORT_SKEW moves
  # to the nearest leaf buffer of its clock, within ECO_PORT_REACH um, whose
  # registers arrive within ECO_PORT_SKEW - 10 ps of the mean. In release-1's
  # flow the port reset synchronizer's lateness came from a delay buffer
  # ahead of its branch, which no leaf size undoes.
  foreach entry [clock_arrivals $names] {
    lassign $entry name clock arrival
    if {abs($arrival - [dict get $means $clock]) > $::env(ECO_PORT_SKEW)} {
      rehang_register $name [dict get $means $clock]
    }
  }
}

proc leaf_arrival {net} {
  set sinks [lindex [net_ends $net] 1]
  if {[llength $sinks] == 0} {
    return ""
  }
  return [get_property [iterm_pin [lindex $sinks 0]] arrival_max_rise]
}

proc rehang_register {name mean} {
  set block [ord::get_db_block]
  set clock_pin [sta::sta_to_db_pin [get_pins $name/CLK]]
  set old_net [$clock_pin getNet]
  set old_driver [[lindex [net_ends $old_net] 0] getInst]
  if {![regexp {^clock_leaf_(.+)_[0-9]+$} [$old_driver getName] -> root]} {
    utl::warn FLW 967 "$name hangs on [$old_driver getName], not a leaf buffer; left as it is."
    return
  }
  set origin [pin_xy $clock_pin]
  set best ""
  set best_distance $::env(ECO_PORT_REACH)
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_${root}_* [$inst getName]] || $inst eq $old_driver} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set arrival [leaf_arrival $net]
    if {$arrival eq "" || abs($arrival - $mean) > $::env(ECO_PORT_SKEW) - 10} {
      continue
    }
    set distance [distance $origin [pin_xy [$inst findITerm Y]]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 968 "$name: no leaf of $root near the mean within $::env(ECO_PORT_REACH) um; left as it is."
    return
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict set ::rerouted_nets [$old_net getName] $old_net
  dict set ::rerouted_nets [$best getName] $best
  utl::info FLW 969 [format "%s moves from %s to %s, %.1f um away." $name [$old_net getName] [$best getName] $best_distance]
}

# Data nets: those on the worst path to each failing setup endpoint.
proc split_setup_nets {} {
  set cell $::env(ECO_DATA_BUFFER)
  if {[get_lib_cells -quiet */$cell] eq ""} {
    utl::error FLW 985 "Buffer $::env(ECO_DATA_BUFFER) not found."
  }
  set block [ord::get_db_block]
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lassign [net_ends $net] driver sinks
      set origin [pin_xy $driver]
      foreach sink $sinks {
        if {[distance $origin [pin_xy $sink]] > $::env(ECO_DATA_SPLIT)} {
          dict set nets [$net getName] $net
          break
        }
      }
    }
  }
  set added 0
  dict for {name net} $nets {
    incr added [split_far_sinks $net [lindex [net_ends $net] 1] $::env(ECO_DATA_SPLIT) $::env(ECO_DATA_GROUP) $cell eco_far \
      "on a failing setup path"]
  }
  utl::info FLW 986 "[dict size $nets] nets with far sinks on failing setup paths; $added buffers added."
}

trim_port_leaves
clone_clock_leaves $::env(ECO_CLOCK_SLEW) eco_leaf
split_setup_nets

# SLEW, CAPACITANCE AND SETUP
# The scan enables stay out of the repair, as in the tree step. scan_mode
# keeps its case here, since freed it opens the reset synchronizers' bypass
# from core_rst_n to the mesh valid outputs, a path that neither mode
# times (-82.2 ps in the first try of this stage). Pin swaps and buffer
# removal are barred: they change a net's pins without a new, moved or
# resized cell, which the wire removal below would miss.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(ECO_SETUP_PASSES) \
  -skip_pin_swap -skip_buffer_removal -verbose

# HOLD IN FUNC
proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -skip_pin_swap -skip_buffer_removal -verbose} message]} {
    utl::warn FLW 970 "Hold repair stopped: $message"
  }
}
repair_hold

# HOLD IN SHIFT
# Shift times the register port's inputs against the tree with a minimum
# delay of zero, where func declares them asynchronous and free of hold
# (run signoff-4: -21.2 ps at SS from reg_req to its synchronizer, the only
# shift hold misses). The shift constraints are read over the func ones with
# those ports' hold exceptions taken off, and every other endpoint is freed
# of hold, since this view's setup slack at 4 ns would let hold buffers
# onto func's critical paths. Func is then read again.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
unset_path_exceptions -hold -from $register_inputs
set register_ends [dict create]
foreach path [find_timing_paths -path_delay min -from $register_inputs -group_path_count 100000 \
    -endpoint_path_count 1] {
  dict set register_ends [get_full_name [get_property $path endpoint]] 1
}
set other_ends {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $register_ends [get_full_name $pin]]} {
    lappend other_ends $pin
  }
}
utl::info FLW 987 "Shift hold repair: [dict size $register_ends] endpoints of the register port's inputs,\
  [llength $other_ends] other register inputs freed of hold."
if {[dict size $register_ends] == 0} {
  utl::error FLW 979 "No endpoint found behind the register port's inputs."
}
set_false_path -hold -to $other_ends
set_false_path -hold -to [all_outputs]
puts "ECO shift view"
report_worst_slack -min
report_checks -path_delay min -from $register_inputs -format end -group_path_count 10
repair_hold
# In run eco-4 the repair found 11 of these endpoints and inserted nothing
# (RSZ-0064), so each endpoint still short of the margin gets hold cells of
# its own in front of its data pin, one at a time.
proc pad_hold {names cell margin most} {
  set block [ord::get_db_block]
  set added 0
  foreach name $names {
    set pin [get_pins $name]
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set xy [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    for {set i 0} {$i < $most} {incr i} {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $margin} {
        break
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -location $xy -buffer_name eco_hold -net_name eco_holdnet
      incr added
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $margin} {
      utl::warn FLW 978 "$name keeps [format %.1f $slack] ps of hold slack after $most hold cells."
    }
  }
  utl::info FLW 977 "$added hold cells added in front of [llength $names] endpoints."
}
pad_hold [dict keys $register_ends] $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_MARGIN) 4
report_checks -path_delay min -from $register_inputs -format end -group_path_count 10
unset_case_analysis [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
unset_path_exceptions -hold -to $other_ends
unset_path_exceptions -hold -to [all_outputs]
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports {scan_en scan_mode}]
eco_report "after the repair, on estimated parasitics for the changed nets"

legalize_changed $before
set touched [destroy_touched_wires $before]
global_route -end_incremental

# NEIGHBOURS
# The first detailed route of run eco-4 stopped in its third pass on
# DRT-1231 (a pin without access point) at a register beside new cells,
# whose net had kept its wires. Every net on a cell within ECO_NEIGHBOUR um
# of a new, resized or moved cell in its row is routed again too, where it
# still has its global route guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_key $inst]} {
    lappend changed $inst
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round($::env(ECO_NEIGHBOUR) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
      dict set neighbours [$other getName] $other
    }
  }
}
set rerouted 0
set unguided 0
if {$reach == 0} {
  set neighbours [dict create]
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
    incr rerouted
  }
}
utl::info FLW 976 "[dict size $neighbours] cells within $::env(ECO_NEIGHBOUR) um of the [llength $changed]\
  changed ones: $rerouted more nets to route again, $unguided without guides kept as they are."
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
