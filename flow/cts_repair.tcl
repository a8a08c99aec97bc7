source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

# CONSTRAINTS WITH THE TREE
# Port budgets follow the mean clock arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_min_period

# CLOCK NET RULES
# Only the trunk nets of our own clock structure (flow/clock_trunk.tcl) keep
# a non-default rule. Any other rule on a clock net is taken off: in the
# first global route, the tree builder's rules on 518 short gated nets made
# most of the overflow beside the response queue.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {![regexp {^clock_(root|trunk)_} [$net getName]]} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 961 "Non-default rule taken off $released clock nets outside the trunk."

# REPAIR
# Setup repair runs here and again on the routed database. Left to the
# routed database alone, the paths that it fixes in 25 minutes after the
# tree (-81.5 to -2.9 ps, run cts-3) went into routing unrepaired, and the
# routed design missed setup by 213 ps (run signoff-1) with weak drivers on
# long wires. Hold repair is capped in buffers, because past about
# 2,100 buffers it added more for twenty minutes without changing the hold
# TNS (-3.0 ns, worst -78 ps at a scan input). The cap stops it with
# RSZ-0060, which is caught so that the buffers inserted so far are kept.
#
# scan_en and scan_mode reach every flop and clock gate. Held constant by
# the functional constraints, they are hidden from repair, and scan_en went
# to global routing as one net of 17,575 pins. Their case analysis is
# lifted for the repair, so that both get a buffer tree and shift paths get
# hold buffers too. Both modes hold them constant at sign-off, so their own
# paths are left out of the repair. Timed from the ports' budgets, scan_en
# alone showed 157 ps of hold miss at the scan flops' SE pins. The false
# path stays in the flow's constraints for the later repair steps.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
# The fanout limit (REPAIR_MAX_FANOUT in the flow config) is the flow's
# own: the sign-off constraints carry none.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design_helper
read_sdc $::env(FLOW_SDC_FILE)

# SRAM CLOCK SKEW
# Judged after the electrical repair, which the read paths need first.
source $::env(FLOW_DIR)/sram_skew.tcl

repair_timing_helper -setup -max_passes $::env(TREE_SETUP_PASSES)

unset_case_analysis [get_ports {scan_en scan_mode}]
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  utl::warn FLW 960 "Hold repair stopped: $message"
}
read_sdc $::env(FLOW_SDC_FILE)

# SETUP AFTER HOLD
# Hold buffers land on shared nets. On the flit's ID bits they took the
# tracker's match path from +4.9 to -174.8 ps (run route-4). Setup is
# repaired again, and the hold buffers are kept.
repair_timing_helper -setup -max_passes $::env(TREE_SETUP_PASSES) -skip_buffer_removal

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
