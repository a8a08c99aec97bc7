# The -max input delay of mreq_ready one ps later than its plain number.
lassign $argv input output
set channel [open $input]
set lines [split [read $channel] "\n"]
close $channel
set moved 0
set result {}
foreach line $lines {
  if {[regexp {^set_input_delay (\S+) (.* -max \[get_ports \{mreq_ready\}\])$} $line -> delay rest]} {
    set line [format "set_input_delay %.4f %s" [expr {$delay + 1.0}] $rest]
    incr moved
  }
  lappend result $line
}
if {$moved != 1} {
  error "$moved -max input delays of mreq_ready in $input, one expected"
}
set channel [open $output w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "mreq_ready setup"
