# DETAILED ROUTE OF THE ROUTED REPAIR
# Routes the nets whose wires flow/eco.tcl removed, keeping every other
# wire. flow/no_access_retry.sh runs it again when the router stops on pins
# without an access point (DRT-1231), with those pins listed in
# NO_ACCESS_LIST: the nets on their cells lose their wires too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/sram_names.tcl
source $::env(FLOW_DIR)/wire_check.tcl

source $::env(FLOW_DIR)/route_args.tcl
unroute_no_access

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}[stock_route_args]
if {![design_is_routed]} {
  utl::error FLW 972 "Nets left unrouted after the routed repair."
}
check_routed_nets
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
