# EXTRACTION IN A SESSION OF ITS OWN
# Loads EXTRACT_ODB with EXTRACT_SDC from the results folder and writes only
# EXTRACT_SPEF there. OpenRCX splits the wires of the database that it
# extracts, and a database written after it broke the router's checks and
# the GDS in run route-7 (36,444 router markers in a 17 x 12 um box, against
# 2 before the extraction), so the edits that use this SPEF run in another
# session: the flavour swaps (flow/vt_swap.tcl) and the routed repair
# (flow/eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {EXTRACT_ODB EXTRACT_SDC EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 988 "$name is not set."
  }
}
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
