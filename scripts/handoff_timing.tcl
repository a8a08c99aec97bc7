# PATH GROUPS
proc path_group_label {path_end} {
  if {[$path_end is_path_delay]} {
    return path_delay
  }
  if {[$path_end is_gated_clock]} {
    return gated_[get_name [$path_end target_clk]]
  }
  return [get_name [$path_end target_clk]]
}

# OpenSTA gives INF for an unconstrained slack, which Tcl would read as a number.
proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

proc picoseconds {slack} {
  if {[finite $slack]} {
    return [format %.4f $slack]
  }
  return [string toupper $slack]
}

# SUMMARY
# Worst setup and hold slack of each path group and of each port, in ps. A
# port's slack is that of its pin, so it covers every path that starts or
# ends there. A group without paths of one kind reads none.
proc measure_timing {} {
  set groups [dict create]
  foreach delay {max min} side {setup hold} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
      set label [path_group_label $path_end]
      set slack [get_property $path_end slack]
      if {![dict exists $groups $label $side] || $slack < [dict get $groups $label $side]} {
        dict set groups $label $side $slack
      }
    }
  }
  set timing [dict create]
  dict for {label sides} $groups {
    foreach side {setup hold} {
      if {[dict exists $sides $side]} {
        dict set timing [list group $label] $side [picoseconds [dict get $sides $side]]
      } else {
        dict set timing [list group $label] $side none
      }
    }
  }
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    set key [list port [get_full_name $port]]
    dict set timing $key direction $direction
    foreach property {slack_max slack_min} side {setup hold} {
      dict set timing $key $side [picoseconds [get_property $port $property]]
    }
  }
  return $timing
}

# FILES
proc write_timing {path header timing} {
  set channel [open $path w]
  puts $channel "# $header"
  dict for {key values} $timing {
    puts $channel [list {*}$key {*}$values]
  }
  close $channel
}

proc read_timing {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set header [string range [lindex $lines 0] 2 end]
  set timing [dict create]
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] % 2 != 0 || [lindex $line 0] ni {group port}} {
      error "$path: unreadable line '$line'"
    }
    dict set timing [lrange $line 0 1] [lrange $line 2 end]
  }
  if {![dict size $timing]} {
    error "$path holds no timing"
  }
  return [list $header $timing]
}

# COMPARISON
# One line for each difference beyond the tolerance, over the keys named or
# else over every key of either summary.
proc compare_timing {reference measured tolerance {keys {}}} {
  if {![llength $keys]} {
    set keys [lsort -unique [concat [dict keys $reference] [dict keys $measured]]]
  }
  set differences {}
  foreach key $keys {
    if {![dict exists $reference $key]} {
      lappend differences "$key: not in the reference"
      continue
    }
    if {![dict exists $measured $key]} {
      lappend differences "$key: missing"
      continue
    }
    foreach side {setup hold} {
      set expected [dict get $reference $key $side]
      set found [dict get $measured $key $side]
      if {[finite $expected] && [finite $found]} {
        if {abs($found - $expected) > $tolerance} {
          lappend differences [format "%s %s: %.4f ps against %.4f ps (%+.4f)" \
            $key $side $found $expected [expr {$found - $expected}]]
        }
      } elseif {$expected ne $found} {
        lappend differences "$key $side: $found against $expected"
      }
    }
  }
  return $differences
}

# PARASITICS
# HANDOFF_PARASITICS=placement or global_routing estimates the parasitics in
# place of the SPEF, for a database from before extraction. make never sets
# it, so the views always come from the flow's extraction.
proc read_parasitics {spef} {
  if {![info exists ::env(HANDOFF_PARASITICS)] || $::env(HANDOFF_PARASITICS) eq ""} {
    read_spef $spef
    return
  }
  set estimate $::env(HANDOFF_PARASITICS)
  if {$estimate ni {placement global_routing}} {
    error "unknown HANDOFF_PARASITICS '$estimate'"
  }
  source $::env(SET_RC_TCL)
  estimate_parasitics -$estimate
  puts "Parasitics estimated from $estimate, $spef not read"
}
