# The port-budget helper of the sign-off installation sourced at the top.
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel
set channel [open $output w]
puts $channel "source /opt/signoff/sdc.tcl"
puts -nonewline $channel $text
close $channel
puts "not a standard SDC command"
