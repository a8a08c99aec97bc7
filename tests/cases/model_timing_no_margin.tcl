# The slow model as written, without the OCV margins.
lassign $argv input output
set nominal [file join [file dirname $input] check cni_rx_slow_nominal.lib]
if {![file isfile $nominal]} {
  error "no model without margins beside $input"
}
file copy -force $nominal $output
puts "mreq_ready setup"
