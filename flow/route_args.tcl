# DETAILED ROUTES OF OUR OWN STAGES
# For flow/route_fix.tcl and flow/eco_route.tcl: the stock route step's
# settings (the flow's detail_route.tcl), and the pins without an access
# point that flow/no_access_retry.sh lists.
proc stock_route_args {} {
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return $route_args
}

# The nets on the cells of the pins listed in NO_ACCESS_LIST lose their wires,
# so that the router places them again with those pins. Returns the count.
proc unroute_no_access {} {
  set block [ord::get_db_block]
  set listed 0
  if {![info exists ::env(NO_ACCESS_LIST)] || ![file exists $::env(NO_ACCESS_LIST)]} {
    utl::info FLW 974 "No list of pins without an access point."
    return 0
  }
  set file [open $::env(NO_ACCESS_LIST)]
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
  utl::info FLW 974 "$listed more nets routed again for pins that had no access point."
  return $listed
}
