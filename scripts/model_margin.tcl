#!/usr/bin/env tclsh
# Usage: model_margin.tcl NOMINAL_MODEL MARGINS MODEL

lassign $argv nominal_path margins_path model_path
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

foreach path [list $nominal_path $margins_path] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
}
finish

# MARGINS
# One line a port, kind (setup, hold, delay) and edge: the margin in ps, or
# none where the flat block has no such timing
set channel [open $margins_path]
set lines [split [read $channel] "\n"]
close $channel
set margins [dict create]
set number 0
foreach line $lines {
  incr number
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[catch {llength $line} count] || $count != 6} {
    fail "$margins_path line $number: unparsed '$line'"
    continue
  }
  lassign $line port kind edge margin
  if {$kind ni {setup hold delay} || $edge ni {rise fall}
      || ($margin ne "none" && ![string is double -strict $margin])} {
    fail "$margins_path line $number: unparsed '$line'"
    continue
  }
  if {[dict exists $margins [list $port $kind $edge]]} {
    fail "$margins_path line $number: $port $kind $edge given twice"
  }
  dict set margins [list $port $kind $edge] $margin
}
finish

# MODEL
# Every setup, hold and clock-to-output table of a pin takes that pin's
# margin of its kind and edge. Transition and clock insertion tables stay.
set kinds {
  setup_rising setup setup_falling setup hold_rising hold hold_falling hold
  rising_edge delay falling_edge delay min_clock_tree_path {} max_clock_tree_path {}
}
set tables {
  setup {rise_constraint rise fall_constraint fall}
  hold {rise_constraint rise fall_constraint fall}
  delay {cell_rise rise cell_fall fall rise_transition {} fall_transition {}}
  {} {cell_rise {} cell_fall {}}
}
set channel [open $nominal_path]
set lines [split [read $channel] "\n"]
close $channel
set pin {}
set kind none
set edge {}
set used [dict create]
set arcs [dict create]
set counts [dict create setup 0 hold 0 delay 0]
set largest [dict create]
set result {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set kind none
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set kind {}
    set edge {}
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    if {![dict exists $kinds $type]} {
      fail "$nominal_path line $number: pin $pin has timing type $type, which takes no margin here"
      set kind {}
    } else {
      set kind [dict get $kinds $type]
    }
    # One margin serves a pin's every arc of a kind, so a second arc of
    # that kind, to another clock, could be left optimistic.
    if {$kind ne "" && [dict exists $arcs $pin $kind]} {
      fail "$nominal_path line $number: pin $pin has a second $kind arc"
    }
    dict set arcs $pin $kind 1
  } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table] && $kind ne "none"} {
    if {![dict exists $tables $kind $table]} {
      fail "$nominal_path line $number: table $table of pin $pin is not known for its timing type"
      set edge {}
    } else {
      set edge [dict get $tables $kind $table]
    }
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values] && $edge ne ""} {
    set key [list $pin $kind $edge]
    if {![dict exists $margins $key] || [dict get $margins $key] eq "none"} {
      fail "$pin $kind $edge: the model has a table but the flat block gives no margin"
    } else {
      set margin [dict get $margins $key]
      set shifted {}
      foreach value [split $values ","] {
        lappend shifted [format %.5f [expr {[string trim $value] + $margin}]]
      }
      set line "${indent}values(\"[join $shifted ,]\");"
      dict set used $key 1
      dict incr counts $kind
      if {![dict exists $largest $kind] || $margin > [lindex [dict get $largest $kind] 0]} {
        dict set largest $kind [list $margin "$pin $edge"]
      }
    }
    set edge {}
  } elseif {[regexp {^\s*values\(} $line] && $edge ne ""} {
    fail "$nominal_path line $number: unparsed table values of pin $pin"
  }
  lappend result $line
}
if {[dict get $counts setup] == 0 || [dict get $counts delay] == 0} {
  fail "$nominal_path: no setup or no clock-to-output table found"
}
finish

# HEADER
set margin_file [file tail $margins_path]
set header [list \
  "/* Written by OpenSTA write_timing_model without OCV (scripts/handoff_model.tcl)." \
  "   scripts/model_margin.tcl then added the flat block's OCV from $margin_file" \
  "   (scripts/handoff_margin.tcl): to each setup and hold value the slack that the" \
  "   block's derates take at that input and edge, to each clock-to-output value" \
  "   the late arrival that they add beyond the top's own late cell derate." \
  "   Clock insertion and transition tables are as written. Regenerate, never edit. */"]
set index [lsearch -regexp $result {^\s*comment\s*:\s*"";$}]
if {$index < 0} {
  fail "$nominal_path: no empty library comment to fill"
  finish
}
set result [lreplace $result $index $index \
  "  comment                        : \"OCV margins added from $margin_file\";"]
set channel [open $model_path w]
puts $channel [join $header "\n"]
puts -nonewline $channel [join $result "\n"]
close $channel
# Flat timing that the model has no table for is reported, not margined
set untabled {}
dict for {key margin} $margins {
  if {$margin ne "none" && ![dict exists $used $key]} {
    lappend untabled [join $key]
  }
}
if {[llength $untabled]} {
  puts "[llength $untabled] port edges have flat timing but no table in the model: [join [lrange $untabled 0 7] {, }][expr {[llength $untabled] > 8 ? ", ..." : ""}]"
}
dict for {kind found} $largest {
  puts [format "Largest %s margin: %.2f ps at %s" $kind {*}$found]
}
puts [format "Margins added to %d setup, %d hold and %d clock-to-output tables of %s, %d of %d margins used" \
  [dict get $counts setup] [dict get $counts hold] [dict get $counts delay] [file tail $model_path] \
  [dict size $used] [dict size $margins]]
