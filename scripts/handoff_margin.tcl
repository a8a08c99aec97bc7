source $::env(PROJECT_DIR)/scripts/handoff_timing.tcl

# LIBRARIES
set corner $::env(HANDOFF_CORNER)
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner '$corner'" }
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}

# DESIGN
# The model mode's plain constraints hold every port delay as a number, so
# the port delays stay put when the derates are taken off below.
set check_dir $::env(HANDOFF_DIR)/check
set sdc $check_dir/cni_rx_model_$corner.sdc
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $sdc
read_parasitics $::env(RESULTS_DIR)/6_final.spef

# FLAT REFERENCE
# The margins hold only if this session times the block as the reference of
# the model timing check does.
lassign [read_timing $check_dir/model_${corner}_reference.txt] origin reference
set differences [compare_timing $reference [measure_timing] 0.5]
if {[llength $differences]} {
  error "$sdc does not give the flat reference: [lindex $differences 0] ([llength $differences] differences)"
}

# LATE CELL DERATE
# The top derates the model's clock-to-output as a cell delay, so an output
# takes only the part of the block's OCV beyond that derate.
set channel [open $sdc]
set text [read $channel]
close $channel
set late_derates {}
foreach line [split $text "\n"] {
  if {![regexp {^set_timing_derate ((?:-\w+ )+)([0-9.]+)$} $line -> options value]} {
    continue
  }
  if {"-late" in $options && "-clock" ni $options && "-net_delay" ni $options && "-cell_check" ni $options
      && "-rise" ni $options && "-fall" ni $options} {
    lappend late_derates $value
  }
}
if {[llength $late_derates] != 1} {
  error "$sdc holds [llength $late_derates] global late cell derates, one expected"
}
set late_derate [lindex $late_derates 0]

# PORT TIMING
# Inputs by their setup and hold slack and outputs by their late arrival,
# each per edge at the port, in ps
proc port_timing {} {
  set timing [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -- [get_property $port direction] {
      input {
        foreach kind {setup hold} path_delay {max min} {
          foreach edge {rise fall} {
            dict set timing [list $name $kind $edge] [get_property $port slack_${path_delay}_$edge]
          }
        }
      }
      output {
        foreach edge {rise fall} {
          set arrival none
          foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
            set found [sta::time_sta_ui [$path_end data_arrival_time]]
            if {$arrival eq "none" || $found > $arrival} {
              set arrival $found
            }
          }
          dict set timing [list $name delay $edge] $arrival
        }
      }
    }
  }
  return $timing
}

set derated [port_timing]
unset_timing_derate
set nominal [port_timing]

# MARGINS
# An input's margin is the slack that the OCV takes, an output's the late
# arrival that it adds beyond the top's derate.
set margins_path $check_dir/model_margins_$corner.txt
set channel [open $margins_path w]
puts $channel "# $origin, with and without the derates of [file tail $sdc], outputs beyond a late cell derate of $late_derate"
dict for {key with} $derated {
  lassign $key port kind edge
  set without [dict get $nominal $key]
  set margin none
  if {[finite $with] && [finite $without]} {
    if {$kind eq "delay"} {
      set margin [expr {$with / $late_derate - $without}]
    } else {
      set margin [expr {$without - $with}]
    }
    set margin [format %.4f $margin]
  } elseif {[finite $with] || [finite $without]} {
    error "$port $kind $edge: [picoseconds $with] ps with the derates, [picoseconds $without] ps without"
  }
  puts $channel [list $port $kind $edge $margin [picoseconds $with] [picoseconds $without]]
}
close $channel
puts "Margins of the $corner corner written to $margins_path"
