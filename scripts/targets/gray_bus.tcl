source [file join [file dirname [info script]] common.tcl]

set corner [required_env TARGETS_CORNER]
load_timing $corner
set skew_limit 120
set delay_limit 600

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# BUSES
# A bus is the set of synchronizer first stages made by one generate loop,
# <parent>/<loop>[<bit>].<synchronizer>/first*, with the brackets escaped in
# the database. The single synchronizers (lane reset, flush handshake,
# register request) have no index, so they form no bus. A read pointer sent
# back to the lanes would show up as a fifth bus.
array set buses {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(.+)/([A-Za-z0-9_]+)\\?\[([0-9]+)\\?\]\.([A-Za-z0-9_]+)/first[^/]*$} $name -> parent loop bit sync]} {
    lappend buses([string map {\\ {}} $parent]/$loop) [list $bit $name]
  }
}
set bus_names {}
foreach bus [lsort -dictionary [array names buses]] {
  if {[llength $buses($bus)] > 1} {
    lappend bus_names $bus
  }
}
puts "Gray buses found: [llength $bus_names]"
foreach bus $bus_names {
  puts "  $bus ([llength $buses($bus)] bits)"
}

# TIMING
# Skew is the spread of the arrivals at the first stage D pins of one bus,
# rise and fall, early and late, each taken against the late clock arrival
# at its own flop, so launch and capture clock skew count as well. Delay
# runs from the launch flop's clock pin to the D pin and leaves out the clock
# latency on both sides, as the max_delay bound in the constraints counts
# it. The capture clock samples at an unrelated phase, so its latency only
# moves the sampling point.
proc arrival {pin rise_fall min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
  if {$path eq "NULL" || $path eq ""} {
    cannot_run "no $min_max $rise_fall arrival at [get_full_name $pin]"
  }
  return [$path arrival]
}

proc clock_pin {inst_name} {
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  cannot_run "no clock pin on $inst_name"
}

foreach bus $bus_names {
  set earliest 1e9
  set latest -1e9
  set worst_delay -1e9
  set launch_clocks {}
  foreach bit [lsort -integer -index 0 $buses($bus)] {
    lassign $bit index name
    set pin [sta::find_pin $name/D]
    if {$pin eq "NULL" || $pin eq ""} {
      cannot_run "no pin $name/D"
    }
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
      cannot_run "$name/D has no max_delay path"
    }
    set path_end [lindex $ends 0]
    set launch_clock [get_name [get_property $path_end startpoint_clock]]
    if {$launch_clock ni $launch_clocks} {
      lappend launch_clocks $launch_clock
    }
    set launch_pin [get_property [lindex [get_property $path_end points] 0] pin]
    # With ideal clocks the clock pins carry no latency.
    set capture 0.0
    if {$::clock_tree_built} {
      set capture [arrival [clock_pin $name] rise max]
    }
    foreach rise_fall {rise fall} {
      set earliest [expr {min($earliest, [arrival $pin $rise_fall min] - $capture)}]
      set latest [expr {max($latest, [arrival $pin $rise_fall max] - $capture)}]
    }
    set delay [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]
    set worst_delay [expr {max($worst_delay, $delay)}]
    puts [format "  %s bit %d from %s (%s): delay %.1f ps, slack %.1f ps" $bus $index \
      [get_full_name $launch_pin] $launch_clock [picoseconds $delay] [picoseconds [$path_end slack]]]
  }
  if {[llength $launch_clocks] != 1} {
    cannot_run "$bus is launched by [llength $launch_clocks] clocks: $launch_clocks"
  }
  set skew [picoseconds [expr {$latest - $earliest}]]
  set delay [picoseconds $worst_delay]
  target gray_skew_ps/$bus/$corner [format %.1f $skew] $skew_limit [expr {$skew <= $skew_limit}]
  target gray_delay_ps/$bus/$corner [format %.1f $delay] $delay_limit [expr {$delay <= $delay_limit}]
}

target gray_bus_count/$corner [llength $bus_names] 4 [expr {[llength $bus_names] == 4}]
if {!$::clock_tree_built} {
  puts "Clocks are ideal: the skew leaves out both clock trees, so the figures are preliminary."
}
finish
