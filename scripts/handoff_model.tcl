source $::env(PROJECT_DIR)/scripts/handoff_timing.tcl

# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives every
# model the slow corner's clock-to-output. The flow itself times slow and
# fast only, so typical takes the platform's TC list beside the macros.
set corner $::env(HANDOFF_CORNER)
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner '$corner'" }
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/handoff.sdc
read_parasitics $::env(RESULTS_DIR)/6_final.spef

# FLAT TIMING
report_worst_slack -max
report_worst_slack -min

# MODEL
# The model is written without OCV, which write_timing_model sets aside.
# scripts/model_margin.tcl adds it from the margins of
# scripts/handoff_margin.tcl and writes the handed model.
set check_dir $::env(HANDOFF_DIR)/check
file mkdir $check_dir
set model $check_dir/cni_rx_${corner}_nominal.lib
write_timing_model -library_name cni_rx_$corner $model
puts "Model of the $corner corner without OCV written to $model"
