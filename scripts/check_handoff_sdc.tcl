source $::env(PROJECT_DIR)/scripts/handoff_timing.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set sdc $handoff/cni_rx_${mode}_$corner.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}
set reference_path $handoff/check/${mode}_${corner}_reference.txt
set tolerance 0.5
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "$::failures failures"
    exit 1
  }
}

# FILES
foreach path [list $sdc $reference_path $handoff/cni_rx.v $handoff/cni_rx.spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$mode $corner: missing or empty $path"
  }
}
finish

# PLAIN COMMANDS
# The plain constraints may hold only standard SDC commands, one a line, and
# nothing that needs the sign-off installation.
set standard {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_case_analysis set_disable_timing set_timing_derate
  set_driving_cell set_input_transition set_load set_max_transition
  set_max_capacitance set_max_fanout
}
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  incr number
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set command [lindex [split [string trim $line]] 0]
  if {$command ni $standard} {
    fail "$mode $corner: command $number is not a standard SDC command: [string range $line 0 120]"
  } elseif {[regexp {reference_pin|/opt/signoff|mean_arrival|mean_clock_arrival} $line]} {
    fail "$mode $corner: command $number needs the sign-off installation: [string range $line 0 120]"
  }
}
finish

# LIBRARIES
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner '$corner'" }
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $handoff/cni_rx.v
link_design cni_rx

# Every pattern that finds nothing is recorded, since OpenSTA only warns and
# drops the constraint.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list @ $query] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        return [::plain_@ {*}$args]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::plain_@ -quiet {*}$flags $pattern]]} {
        lappend ::unmatched "@ $pattern"
      }
    }
    return [::plain_@ {*}$args]
  }]
}
if {[catch {read_sdc $sdc} message]} {
  fail "$mode $corner: $sdc does not read: $message"
}
foreach query $unmatched {
  fail "$mode $corner: matches nothing: $query"
}
if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
  fail "$mode $corner: the port-budget helper of the sign-off installation was loaded"
}
finish
read_spef $handoff/cni_rx.spef

# COMPARISON
lassign [read_timing $reference_path] origin reference
set measured [measure_timing]
puts "Reference: $origin"
set differences [compare_timing $reference $measured $tolerance]
foreach difference $differences {
  fail "$mode $corner: $difference"
}

set largest 0.0
set ports 0
dict for {key values} $reference {
  if {![dict exists $measured $key]} {
    continue
  }
  if {[lindex $key 0] eq "port"} {
    incr ports
  }
  foreach side {setup hold} {
    set expected [dict get $values $side]
    set found [dict get $measured $key $side]
    if {[finite $expected] && [finite $found]} {
      set largest [expr {max($largest, abs($found - $expected))}]
    }
  }
}
puts [format "%-12s %12s %12s %12s %12s" group setup reference hold reference]
dict for {key values} $reference {
  if {[lindex $key 0] eq "group" && [dict exists $measured $key]} {
    puts [format "%-12s %12s %12s %12s %12s" [lindex $key 1] \
      [dict get $measured $key setup] [dict get $values setup] \
      [dict get $measured $key hold] [dict get $values hold]]
  }
}
finish
puts [format "PASS %s %s: %s reads without the sign-off installation and matches %s, every group and all %d ports within %.1f ps (largest difference %.4f ps)" \
  $mode $corner [file tail $sdc] [lindex $origin 0] $ports $tolerance $largest]
