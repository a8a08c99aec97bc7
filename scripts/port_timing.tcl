set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "PORT TIMING FAIL: [llength $::failures] failures at the $::corner corner"
    exit 1
  }
}

# INPUTS
set corner $::env(PORT_TIMING_CORNER)
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner '$corner'" }
}
# A failed run leaves no report, so that an old one is never read as its result.
set report $::env(REPORTS_DIR)/port_timing_$corner.txt
file delete $report

set database $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
set sdc $::env(PROJECT_DIR)/constraints/func.sdc
foreach path [list $database $spef $sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
}
finish

# LIBRARIES
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}

# DESIGN
# The constraints come after the extraction, because at_mean_arrival takes
# its reference pin from the clock arrivals that it finds when it runs.
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# PORT GROUPS
set groups {
  mesh_outputs {mreq_valid mreq_data[*] mrsp_valid mrsp_data[*]} output
  mreq_ready {mreq_ready} input
  mrsp_ready {mrsp_ready} input
  transmit_outputs {tx_*} output
  lane_inputs {lane*_data[*] lane*_valid} input
}

# WORST PATHS
set lines {}
foreach {group patterns direction} $groups {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      fail "$group: no port matches $pattern"
    }
    lappend ports {*}$matched
  }
  if {![llength $ports]} {
    continue
  }
  foreach port $ports {
    if {[get_property $port direction] ne $direction} {
      fail "$group: [get_full_name $port] is not an $direction"
    }
  }
  if {$direction eq "input"} {
    set side -from
  } else {
    set side -to
  }
  foreach delay {max min} check {setup hold} {
    set path_ends [find_timing_paths $side $ports -path_delay $delay -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      fail "$group: no $check path at the $corner corner"
      continue
    }
    set worst [lindex $path_ends 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    if {$direction eq "input"} {
      set pin $start
      set far $end
    } else {
      set pin $end
      set far $start
    }
    # A port without a path reads INF, which Tcl would take as a number.
    set timed 0
    foreach port $ports {
      set port_slack [get_property $port slack_$delay]
      if {[string is double -strict $port_slack] && ![string match -nocase *inf* $port_slack]} {
        incr timed
      }
    }
    lappend lines [format "%s %s %s %.4f %s %s %d %d" \
      $group $corner $check $slack $pin $far [llength $ports] $timed]
  }
}

# MEAN CLOCK ARRIVAL
# The reference of the mesh and transmit port budgets
lappend lines [format "mean_arrival %s core_clk %.4f" $corner [mean_clock_arrival core_clk]]

# REPORT
foreach line $lines {
  puts $line
}
finish
set channel [open $report w]
puts $channel "# group corner check slack_ps port far_end ports timed"
foreach line $lines {
  puts $channel $line
}
close $channel
puts "Port timing of the $corner corner written to $report"
