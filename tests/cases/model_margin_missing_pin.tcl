# The margins of the slow corner without those of mreq_ready.
lassign $argv input output
set channel [open $input]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
foreach line $lines {
  if {![string match "#*" $line] && [lindex $line 0] eq "mreq_ready"} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no margin of mreq_ready in $input"
}
set channel [open $output w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "mreq_ready setup"
