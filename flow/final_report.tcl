# M8 AND M9
# The platform gives the top supply layers no resistance, which stops the
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# NAMES
# SRAM clock nets and buffers named from escaped instance names kept their
# backslashes, which the SPEF reader takes for a syntax error (STA-1670).
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
  set name [$object getName]
  if {[string match sram_clock_* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map {"\\" ""} $name]
  }
}
