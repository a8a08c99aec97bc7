# EXTRACTION FOR THE FLAVOUR SWAPS
# Runs in a session of its own and writes only the SPEF. OpenRCX splits the
# wires of the database that it extracts, and a database written after it
# broke the router's checks and the GDS in run route-7 (36,444 router
# markers in a 17 x 12 um box, against 2 before the extraction).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_vt_swap.spef
