#!/usr/bin/env tclsh
# Usage: check_models.tcl CORNER=MODEL...
# The slow and fast models are required, typical is checked when named.

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# LIBERTY READER
# Groups become {group NAME ARGUMENTS BODY}, attributes {attribute NAME
# VALUES}. A simple attribute may end at its line without a semicolon, as
# write_timing_model writes the area.
proc tokens {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set found {}
  foreach line [split $text "\n"] {
    foreach token [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $line] {
      lappend found $token
    }
    lappend found "\n"
  }
  return $found
}

proc unquote {token} {
  return [string trim $token "\""]
}

proc parse_body {tokens indexVar} {
  upvar $indexVar i
  set body {}
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token eq "\n" || $token eq ";"} {
      incr i
      continue
    }
    if {$token eq "\}"} {
      return $body
    }
    set name $token
    incr i
    set next [lindex $tokens $i]
    if {$next eq ":"} {
      incr i
      set values {}
      while {$i < [llength $tokens] && [lindex $tokens $i] ni {";" "\n" "\}"}} {
        lappend values [unquote [lindex $tokens $i]]
        incr i
      }
      if {![llength $values]} {
        error "attribute $name has no value"
      }
      lappend body [list attribute $name $values]
    } elseif {$next eq "("} {
      incr i
      set arguments {}
      while {[lindex $tokens $i] ne ")"} {
        if {$i >= [llength $tokens]} {
          error "unclosed argument list of $name"
        }
        set token [lindex $tokens $i]
        if {$token ni {"," "\n"}} {
          lappend arguments [unquote $token]
        }
        incr i
      }
      incr i
      while {[lindex $tokens $i] eq "\n"} {
        incr i
      }
      if {[lindex $tokens $i] eq "\{"} {
        incr i
        set inner [parse_body $tokens i]
        if {[lindex $tokens $i] ne "\}"} {
          error "unclosed group $name"
        }
        incr i
        lappend body [list group $name $arguments $inner]
      } else {
        lappend body [list attribute $name $arguments]
      }
    } else {
      error "unexpected '$next' after '$name'"
    }
  }
  return $body
}

proc read_liberty_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set tokens [tokens $text]
  set i 0
  set body [parse_body $tokens i]
  if {$i < [llength $tokens]} {
    error "unmatched '\}'"
  }
  return $body
}

proc attribute {body name} {
  foreach statement $body {
    lassign $statement kind statement_name values
    if {$kind eq "attribute" && $statement_name eq $name} {
      return [join $values]
    }
  }
  return ""
}

proc groups {body name} {
  set found {}
  foreach statement $body {
    if {[lindex $statement 0] eq "group" && [lindex $statement 1] eq $name} {
      lappend found $statement
    }
  }
  return $found
}

proc numbers {body name} {
  set found {}
  foreach statement $body {
    lassign $statement kind statement_name values
    if {$kind eq "attribute" && $statement_name eq $name} {
      foreach value [split [join $values ","] ", "] {
        if {$value eq ""} {
          continue
        }
        if {![string is double -strict $value]} {
          error "$name holds '$value'"
        }
        lappend found $value
      }
    }
  }
  return $found
}

# Pins directly in the cell and inside its buses
proc pins {body} {
  set found [groups $body pin]
  foreach bus [groups $body bus] {
    lappend found {*}[pins [lindex $bus 3]]
  }
  return $found
}

# ARCS
# {PIN RELATED TYPE TABLE} -> {DIRECTION VALUES LOADS}, every table of
# every timing group
proc arcs {path} {
  set library [lindex [groups [read_liberty_file $path] library] 0]
  if {$library eq ""} {
    error "no library group"
  }
  set cells [groups [lindex $library 3] cell]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells, one expected"
  }
  set cell [lindex $cells 0]
  set found [dict create]
  foreach pin [pins [lindex $cell 3]] {
    lassign $pin kind keyword arguments pin_body
    set name [lindex $arguments 0]
    set direction [attribute $pin_body direction]
    foreach timing [groups $pin_body timing] {
      set timing_body [lindex $timing 3]
      set related [attribute $timing_body related_pin]
      set type [attribute $timing_body timing_type]
      if {$type eq ""} {
        set type combinational
      }
      foreach table $timing_body {
        lassign $table table_kind table_name table_arguments table_body
        if {$table_kind ne "group"} {
          continue
        }
        set key [list $name $related $type $table_name]
        if {[dict exists $found $key]} {
          error "two tables for $key"
        }
        dict set found $key [list $direction [numbers $table_body values] [numbers $table_body index_1]]
      }
    }
  }
  return [list [attribute [lindex $cell 3] area] $found]
}

# MODELS
set paths [dict create]
foreach argument $argv {
  if {![regexp {^(\w+)=(.+)$} $argument -> corner path]} {
    puts "Usage: check_models.tcl CORNER=MODEL..."
    exit 2
  }
  dict set paths $corner $path
}
foreach corner {slow fast} {
  if {![dict exists $paths $corner]} {
    fail "$corner: no model named"
  }
}

set models [dict create]
dict for {corner path} $paths {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$corner: missing or empty model $path"
    continue
  }
  if {[catch {arcs $path} result]} {
    fail "$corner: cannot read $path: $result"
    continue
  }
  lassign $result area arcs
  set outputs 0
  set delays {}
  dict for {key arc} $arcs {
    lassign $key pin related type table
    lassign $arc direction values
    if {$direction eq "output" && $table in {cell_rise cell_fall}} {
      incr outputs
      lappend delays [lindex $values 0]
    }
  }
  if {[dict size $arcs] == 0} {
    fail "$corner: no timing arcs in $path"
    continue
  }
  if {$outputs == 0} {
    fail "$corner: no output arcs in $path"
    continue
  }
  dict set models $corner $arcs
  puts [format "MODEL %s: %s, area %s um2, %d tables, output delay %.1f to %.1f ps at the smallest load" \
    $corner [file tail $path] $area [dict size $arcs] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

# SAME ARCS
# Every corner has exactly the slow model's tables, so that no output arc
# escapes the comparison below.
if {[dict exists $models slow]} {
  set reference [dict get $models slow]
  dict for {corner arcs} $models {
    if {$corner eq "slow"} {
      continue
    }
    set missing 0
    set extra 0
    dict for {key arc} $reference {
      if {![dict exists $arcs $key]} {
        if {[incr missing] <= 5} {
          fail "$corner: no table [join $key /] of the slow model"
        }
      } elseif {[llength [lindex [dict get $arcs $key] 1]] != [llength [lindex $arc 1]]} {
        fail "$corner: table [join $key /] differs in size from the slow model's"
      }
    }
    dict for {key arc} $arcs {
      if {![dict exists $reference $key]} {
        if {[incr extra] <= 5} {
          fail "$corner: table [join $key /] is not in the slow model"
        }
      }
    }
    if {$missing > 5 || $extra > 5} {
      fail "$corner: $missing tables missing and $extra extra against the slow model"
    }
  }
}

# CORNER ORDER
# Every delay of every output arc, at every load, is below in the faster of
# each pair.
set pairs {{fast slow}}
if {[dict exists $paths typical]} {
  lappend pairs {fast typical} {typical slow}
}
foreach pair $pairs {
  lassign $pair faster slower
  if {![dict exists $models $faster] || ![dict exists $models $slower]} {
    fail "$faster below $slower: not compared, a model is missing"
    continue
  }
  set compared 0
  set wrong 0
  set margin ""
  dict for {key arc} [dict get $models $slower] {
    lassign $key pin related type table
    lassign $arc direction slower_values loads
    if {$direction ne "output" || $table ni {cell_rise cell_fall}} {
      continue
    }
    if {![dict exists $models $faster $key]} {
      continue
    }
    set faster_values [lindex [dict get $models $faster $key] 1]
    foreach slower_value $slower_values faster_value $faster_values load $loads {
      if {$slower_value eq "" || $faster_value eq ""} {
        continue
      }
      set load [expr {$load eq "" ? "any load" : "$load fF"}]
      incr compared
      set difference [expr {$slower_value - $faster_value}]
      if {$margin eq "" || $difference < [lindex $margin 0]} {
        set margin [list $difference $pin $related $table $load]
      }
      if {$difference <= 0} {
        if {[incr wrong] <= 5} {
          fail [format "%s below %s: %s from %s, %s at %s: %.1f ps at %s, %.1f ps at %s" $faster $slower \
            $pin $related $table $load $faster_value $faster $slower_value $slower]
        }
      }
    }
  }
  if {$compared == 0} {
    fail "$faster below $slower: no output delay compared"
  } elseif {$wrong > 0} {
    fail "$faster below $slower: $wrong of $compared output delays are not below"
  } else {
    lassign $margin difference pin related table load
    puts [format "PASS %s below %s: all %d output delays, smallest margin %.1f ps (%s from %s, %s at %s)" \
      $faster $slower $compared $difference $pin $related $table $load]
  }
}

if {$failures > 0} {
  puts "$failures failures"
  exit 1
}
puts "PASS every model"
