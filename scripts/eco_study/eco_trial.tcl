# ECO trial on a copy of the final database: setup, hold and slew repair
# with new and resized cells, then an incremental detailed route of the
# touched nets only. Parasitics come from sign-off's SPEF files, read per
# corner, so this session never extracts (an extraction drops the router's
# patches, run signoff-3). Run with the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=... FLOW_VARIANT=eco3 \
#     RUN_SCRIPT=$PWD/scripts/eco_study/eco_trial.tcl ECO_SPEF_DIR=... run
# with 6_final.odb and 6_final.sdc copied into the variant's results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/sram_names.tcl
source $::env(FLOW_DIR)/wire_check.tcl

read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design_helper
repair_timing_helper -setup -max_passes 20 -skip_pin_swap -skip_buffer_removal
if {[catch {repair_timing_helper -hold -hold_margin 5 -max_buffer_percent 1 \
    -skip_pin_swap -skip_buffer_removal} message]} {
  utl::warn FLW 970 "Hold repair stopped: $message"
}
read_sdc $::env(FLOW_SDC_FILE)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 971 "[dict size $touched] nets touched, $new_cells new cells."
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_trial_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "Nets left unrouted after the ECO."
}
check_routed_nets
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_trial.odb
