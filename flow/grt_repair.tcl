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

grt_figures "after"
