# The clock-to-output table of mreq_valid 30 ps early, rise and fall.
lassign $argv input output
set channel [open $input]
set lines [split [read $channel] "\n"]
close $channel
set inside 0
set shifted 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set inside [expr {$pin eq "mreq_valid"}]
  }
  if {$inside && [regexp {^(\s*)(cell_rise|cell_fall)\(} $line]} {
    set table 1
  }
  if {$inside && [info exists table] && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
    set early {}
    foreach value [split $values ","] {
      lappend early [format %.5f [expr {[string trim $value] - 30.0}]]
    }
    set line "${indent}values(\"[join $early ,]\");"
    unset table
    incr shifted
  }
  lappend result $line
}
if {$shifted != 2} {
  error "$shifted delay tables of mreq_valid in $input, two expected"
}
set channel [open $output w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "mreq_valid setup"
