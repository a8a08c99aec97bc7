source [file join [file dirname [info script]] common.tcl]

set corner [required_env TARGETS_CORNER]
load_timing $corner
set insertion_limit 350
set skew_limit 80
set clock_names {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}

if {!$::clock_tree_built} {
  cannot_run "no clock tree in [file tail $::env(TARGETS_ODB)]"
}
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq "" || ![get_property $clock is_propagated]} {
    cannot_run "clock $name is missing or not propagated"
  }
}

# SINKS
# Register clock pins, and every clock pin of the SRAMs. The write clock of
# a two-port SRAM launches nothing, so STA does not count it as a register
# clock, and clock skew reports leave it out.
set sinks [all_registers -clock_pins]
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_clock] || [llength [get_property $pin clocks]] > 0} {
      incr clock_pins
      if {$pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }
  if {$clock_pins == 0} {
    cannot_run "SRAM [$inst getName] has no clock pin on a clock"
  }
  incr macro_pins $clock_pins
}

# ARRIVALS
# The rising edge at each sink, late and early. Insertion is the latest
# arrival. Skew is the spread of the late arrivals over the domain, and of
# the early ones, whichever is larger, so the derate between early and late
# does not count as skew.
proc arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    cannot_run "no $min_max arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

foreach name $clock_names {
  set domain($name) {}
}
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    cannot_run "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set name [get_name $clocks]
  if {![info exists domain($name)]} {
    cannot_run "[get_full_name $pin] is on the unknown clock $name"
  }
  lappend domain($name) [list [arrival $pin max] [arrival $pin min] [get_full_name $pin]]
}
puts [format "%d sinks, %d of them SRAM clock pins, %d register clock pins with no clock" \
  [llength $sinks] $macro_pins $unclocked]

foreach name $clock_names {
  if {[llength $domain($name)] == 0} {
    cannot_run "no sinks on $name"
  }
  set late [lsort -real -index 0 $domain($name)]
  set early [lsort -real -index 1 $domain($name)]
  set insertion [lindex $late end 0]
  set skew [expr {max([lindex $late end 0] - [lindex $late 0 0], [lindex $early end 1] - [lindex $early 0 1])}]
  puts [format "%s: %d sinks, late %.1f to %.1f ps (%s to %s), early %.1f to %.1f ps" $name [llength $late] \
    [lindex $late 0 0] [lindex $late end 0] [lindex $late 0 2] [lindex $late end 2] \
    [lindex $early 0 1] [lindex $early end 1]]
  target clock_insertion_ps/$name/$corner [format %.1f $insertion] $insertion_limit [expr {$insertion <= $insertion_limit}]
  target clock_skew_ps/$name/$corner [format %.1f $skew] $skew_limit [expr {$skew <= $skew_limit}]
}
finish
