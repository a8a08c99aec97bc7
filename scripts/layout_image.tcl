# Picture of a stage's layout (LAYOUT_STAGE, placement by default): cells,
# macros, regions, pins and wires, without the power grid.
source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "3_3_place_gp"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::layout_image $::env(WORK_HOME)/cni_rx_$stage.png
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.12 $::layout_image
} false
