# TIMING MODELS
# The hand-off models are written from the functional constraints without
# the driving cell on the inputs, because write_timing_model counts that
# cell's delay into every arc and the top would then read hold better than
# flat timing. OpenSTA keeps a driving cell once set (set_drive does not
# clear it), so the command is passed over while func.sdc is read.
rename set_driving_cell func_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [file normalize [info script]]] func.sdc]
} finally {
  rename set_driving_cell {}
  rename func_set_driving_cell set_driving_cell
}
