# Writes a small routed database for the M7 track check: three reservation
# pitches of die, with stripes, power straps and signal wires laid out the
# way the floorplan and the power grid lay them out. It is legal as written;
# the other M7 cases spoil it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip m7_synthetic]
set dbu [$block getDbUnitsPerMicron]
set pitch_um $::env(M7_RESERVED_PITCH_UM)
set die_width [expr {round(3 * $pitch_um * $dbu)}]
set die_height [expr {round(20.0 * $dbu)}]
set margin [expr {round(2.16 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
$block setCoreArea [odb::new_Rect $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# RESERVATION
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set positions [[$block findTrackGrid $m7] getGridX]
set origin [lindex $positions 0]
set step [expr {[lindex $positions 1] - $origin}]
set pitch [expr {$die_width / 3}]
set reserved [expr {round($pitch / double($step) / 3.0)}]
set free {}
for {set i 0} {$i < 3} {incr i} {
  set first [expr {int(ceil(($i * $pitch - $origin) / double($step)))}]
  set left [expr {$origin + $first * $step - $step / 2}]
  set right [expr {$origin + ($first + $reserved) * $step - $step / 2}]
  odb::dbObstruction_create $block $m7 [expr {max($left, 0)}] 0 $right $die_height
  lappend free [expr {$origin + ($first + $reserved + 10) * $step}]
}

# POWER STRAPS
set core [$block getCoreArea]
set vdd [odb::dbNet_create $block VDD]
$vdd setSpecial
$vdd setSigType POWER
set straps [odb::dbSWire_create $vdd ROUTED]
foreach x $free {
  set strap_x [expr {$x + 40 * $step}]
  odb::dbSBox_create $straps $m7 [expr {$strap_x - 272}] [$core yMin] [expr {$strap_x + 272}] [$core yMax] STRIPE
}

# SIGNAL WIRES
# One net a free stretch, from M6 up to M7 and down again
set via [$tech findVia VIA67]
set count 0
foreach x $free {
  for {set track 0} {$track < 20} {incr track} {
    set net [odb::dbNet_create $block "net[incr count]"]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    set wire_x [expr {$x + $track * $step}]
    set bottom [expr {[$core yMin] + 1000 + 64 * $track}]
    set top [expr {[$core yMax] - 1000}]
    $encoder begin $wire
    $encoder newPath $m6 ROUTED
    $encoder addPoint [expr {$wire_x - 2000}] $bottom
    $encoder addPoint $wire_x $bottom
    $encoder addTechVia $via
    $encoder addPoint $wire_x $top
    $encoder end
  }
}

set output $::env(TARGETS_SYNTHETIC_ODB)
file mkdir [file dirname $output]
write_db $output
puts "Wrote $output: [llength $free] reservation pitches, $count signal nets on M7"
