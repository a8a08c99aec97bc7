read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(HANDOFF_DIR)/cni_rx.lef

# ABSTRACTS
# Every layer that the block uses is blocked whole, except M7. There the top
# keeps the reserved third of the tracks for the mesh links that cross the
# block, so only the two thirds around the reservation and the block's own
# M7 shapes are blocked. The reservation is an obstruction of the block,
# which the abstract would block too, so it is removed from this session's
# copy before the shapes are written.
write_abstract_lef -bloat_occupied_layers $lef.whole

set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $stripes]} {
  error "no M7 reservation in the database"
}
write_abstract_lef $lef.shapes

# M7 RESERVATION
set blocked {}
set left [$die xMin]
foreach stripe [lsort -integer -index 0 $stripes] {
  lassign $stripe stripe_left stripe_right
  if {$stripe_left > $left} {
    lappend blocked [list $left $stripe_left]
  }
  set left [expr {max($left, $stripe_right)}]
}
if {$left < [$die xMax]} {
  lappend blocked [list $left [$die xMax]]
}

# M7 OBSTRUCTIONS
proc lef_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc micron {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set m7 [list "    LAYER M7 ;"]
foreach span $blocked {
  lassign $span span_left span_right
  lappend m7 "     RECT  [micron $span_left] [micron [$die yMin]] [micron $span_right] [micron [$die yMax]] ;"
}
set layer ""
set inside 0
foreach line [lef_lines $lef.shapes] {
  if {[regexp {^\s*OBS\y} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  } elseif {$inside && [regexp {^\s*END\y} $line]} {
    set inside 0
  } elseif {$inside && $layer eq "M7" && [regexp {^\s*RECT\y} $line]} {
    lappend m7 $line
  }
}

set output {}
set replaced 0
set inside 0
set skipping 0
foreach line [lef_lines $lef.whole] {
  if {$skipping} {
    if {[regexp {^\s*RECT\y} $line]} {
      continue
    }
    set skipping 0
  }
  if {[regexp {^\s*OBS\y} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\y} $line]} {
    set inside 0
  }
  if {$inside && [regexp {^\s*LAYER\s+M7\s*;} $line]} {
    lappend output {*}$m7
    set replaced 1
    set skipping 1
    continue
  }
  lappend output $line
}
if {!$replaced} {
  error "no M7 obstruction in $lef.whole"
}
set channel [open $lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $lef.whole $lef.shapes
puts "Abstract written to $lef: M7 blocked in [llength $blocked] spans around [llength $stripes] reserved stripes,\
  with [expr {[llength $m7] - 1 - [llength $blocked]}] rectangles of the block's own M7"
