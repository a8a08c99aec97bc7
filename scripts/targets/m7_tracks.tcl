source [file join [file dirname [info script]] common.tcl]

load_design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M7]
set die [$block getDieArea]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
  cannot_run "no vertical M7 layer"
}
if {[$die dx] <= 0 || [$die dy] <= 0} {
  cannot_run "no die area"
}

# TRACKS
# The mesh links cross the whole footprint, so tracks are counted over the
# die, margins included. Every M7 track owns the slot of one pitch around
# it. A shape takes each track whose slot it overlaps, so a wide stripe
# takes several.
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  cannot_run "no M7 track grid"
}
set tracks {}
foreach x [lsort -integer -unique [$grid getGridX]] {
  if {$x >= [$die xMin] && $x <= [$die xMax]} {
    lappend tracks $x
  }
}
set track_count [llength $tracks]
if {$track_count < 2} {
  cannot_run "$track_count M7 tracks over the die"
}
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_pitch [expr {$pitch / 2}]

proc tracks_under {x_min x_max} {
  global tracks half_pitch
  set first [lsearch -integer -sorted -bisect $tracks [expr {$x_min - $half_pitch}]]
  set covered {}
  for {set i [expr {max($first, 0)}]} {$i < [llength $tracks]} {incr i} {
    set x [lindex $tracks $i]
    if {$x - $half_pitch >= $x_max} {
      break
    }
    if {$x + $half_pitch > $x_min} {
      lappend covered $i
    }
  }
  return $covered
}

# RESERVED TRACKS
# The floorplan reserves tracks by M7 obstructions over the full die height.
array set reserved {}
set stripes 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  incr stripes
  for {set i 0} {$i < $track_count} {incr i} {
    set x [lindex $tracks $i]
    if {$x > [$box xMin] && $x < [$box xMax]} {
      set reserved($i) 1
    }
  }
}

# SIGNAL WIRES
# Segments and via pads on M7, clipped to the die for the length sum
array set signal {}
set signal_length 0
set signal_nets 0
set reserved_hits {}
set routed_nets 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set on_m7 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      } else {
        set low [expr {max([$shape yMin], [$die yMin])}]
        set high [expr {min([$shape yMax], [$die yMax])}]
        if {$high > $low} {
          set signal_length [expr {$signal_length + $high - $low}]
        }
      }
      set on_m7 1
      foreach i [tracks_under [$shape xMin] [$shape xMax]] {
        set signal($i) 1
        if {[info exists reserved($i)] && [llength $reserved_hits] < 5} {
          lappend reserved_hits [format "%s at x = %.3f um" [$net getName] [um [lindex $tracks $i]]]
        }
      }
    }
  }
  incr signal_nets $on_m7
}
if {$routed_nets == 0} {
  cannot_run "no routed signal net in [file tail $::env(TARGETS_ODB)]"
}

# POWER STRAPS
array set power {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        foreach i [tracks_under [$box xMin] [$box xMax]] {
          set power($i) 1
        }
      }
    }
  }
}

# FIGURES
set signal_on_reserved 0
set power_on_reserved 0
set block_tracks 0
for {set i 0} {$i < $track_count} {incr i} {
  if {[info exists reserved($i)]} {
    incr signal_on_reserved [info exists signal($i)]
    incr power_on_reserved [info exists power($i)]
  }
  if {[info exists signal($i)] || [info exists power($i)]} {
    incr block_tracks
  }
}
set two_thirds [expr {200.0 / 3}]
set reserved_share [expr {100.0 * [array size reserved] / $track_count}]
set signal_share [expr {100.0 * [array size signal] / $track_count}]
set block_share [expr {100.0 * $block_tracks / $track_count}]
set length_share [expr {100.0 * $signal_length / (double($track_count) * [$die dy])}]
puts [format "M7: %d tracks over the die at %.3f um, %d reserved, %d with signal wires (%d nets), %d with power" \
  $track_count [um $pitch] [array size reserved] [array size signal] $signal_nets [array size power]]
puts [format "M7 signal wire length %.1f um of %.1f um of track over the die" \
  [um $signal_length] [expr {[um [$die dy]] * $track_count}]]
foreach hit $reserved_hits {
  puts "M7 signal wire on a reserved track: $hit"
}

# A stripe holds whole tracks, so the unreserved share may pass two thirds
# by up to one track a stripe.
set unreserved_share [expr {100.0 - $reserved_share}]
set unreserved_limit [expr {$two_thirds + 100.0 * $stripes / $track_count}]
target m7_unreserved_track_pct [format %.2f $unreserved_share] [format %.2f $unreserved_limit] \
  [expr {$unreserved_share <= $unreserved_limit}]
target m7_signal_track_pct [format %.2f $signal_share] [format %.2f $two_thirds] [expr {$signal_share <= $two_thirds}]
target m7_signal_length_pct [format %.2f $length_share] [format %.2f $two_thirds] [expr {$length_share <= $two_thirds}]
target m7_block_track_pct [format %.2f $block_share] [format %.2f $two_thirds] [expr {$block_share <= $two_thirds}]
target m7_reserved_tracks_with_signal $signal_on_reserved 0 [expr {$signal_on_reserved == 0}]
target m7_reserved_tracks_with_power $power_on_reserved 0 [expr {$power_on_reserved == 0}]
finish
