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

# REPAIR
# Setup repair is bounded: at this size each pass over the failing
# endpoints takes about fifteen seconds, and the first forty passes gain
# most of it.
repair_design_helper
repair_timing_helper -setup -max_iterations 40
repair_timing_helper -hold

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
