# DETAILED ROUTE OF THE ROUTED REPAIR
# Routes the nets whose wires flow/eco.tcl removed, keeping every other
# wire. flow/eco_route.sh runs it again when the router stops on pins
# without an access point (DRT-1231), with those pins listed in
# ECO_NO_ACCESS: the nets on their cells lose their wires too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/sram_names.tcl
source $::env(FLOW_DIR)/wire_check.tcl

set block [ord::get_db_block]
set listed 0
if {[info exists ::env(ECO_NO_ACCESS)] && [file exists $::env(ECO_NO_ACCESS)]} {
  set file [open $::env(ECO_NO_ACCESS)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set slash [string last "/" $line]
    set inst_name [string range $line 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 975 "Pin without access point not found: $line"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr listed
      }
    }
  }
  close $file
}
utl::info FLW 974 "$listed more nets routed again for pins that had no access point."

source $::env(FLOW_DIR)/route_args.tcl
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
