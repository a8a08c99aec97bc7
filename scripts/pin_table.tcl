set stage 6_final
if {[info exists ::env(PIN_TABLE_STAGE)] && $::env(PIN_TABLE_STAGE) ne ""} {
  set stage $::env(PIN_TABLE_STAGE)
}
set database $::env(RESULTS_DIR)/$stage.odb
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Spoiling the design with $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Coordinates are kept doubled, in database units, so that a shape's centre
# stays an integer.
proc micron {doubled} {
  set text [format %.4f [expr {$doubled / 2.0 / $::dbu}]]
  regsub {(\.\d\d\d)0$} $text {\1} text
  return $text
}

# PINS
# Signal pins may use the signal routing layers only. Supply pins are the
# M9 straps over the whole die and are counted apart.
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set edge_rank {south 0 north 1 west 2 east 3}
set problems {}
set rows {}
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lappend shapes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_shapes [llength $shapes]
    continue
  }

  if {[llength $shapes] == 0} {
    lappend problems "$name has no placed pin"
    continue
  }
  if {[llength $shapes] > 1} {
    lappend problems "$name has [llength $shapes] pin shapes, the table takes one"
    continue
  }

  set box [lindex $shapes 0]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"
      || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    set layer_name [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}]
    lappend problems "$name is on $layer_name, outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
    continue
  }

  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
    && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {!$inside || [llength $edges] != 1} {
    lappend problems [format "%s is off the outline at (%s %s) (%s %s)%s" $name \
      [micron [expr {2 * [$box xMin]}]] [micron [expr {2 * [$box yMin]}]] \
      [micron [expr {2 * [$box xMax]}]] [micron [expr {2 * [$box yMax]}]] \
      [expr {[llength $edges] > 1 ? ", on the corner of [join $edges { and }]" : ""}]]
    continue
  }

  set edge [lindex $edges 0]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  if {$edge in {south north}} {
    set along [expr {$x - 2 * [$die xMin]}]
  } else {
    set along [expr {$y - 2 * [$die yMin]}]
  }
  set shape [format "%s x %s" [micron [expr {2 * [$box getDX]}]] [micron [expr {2 * [$box getDY]}]]]
  lappend rows [list [dict get $edge_rank $edge] $along $name $edge [$layer getName] \
    [string tolower [$bterm getIoType]] $x $y $shape]
}

if {[llength $rows] == 0 && [llength $problems] == 0} {
  lappend problems "no signal pins in $database"
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "FAIL pin_table: $problem"
  }
  puts "FAIL pin_table: [llength $problems] of [expr {[llength $rows] + [llength $problems]}] signal pins\
    cannot be tabled, nothing written"
  exit 1
}
set rows [lsort -index 2 -dictionary $rows]
set rows [lsort -index 1 -integer $rows]
set rows [lsort -index 0 -integer $rows]

# GROUPS
# A group is a run of neighbouring pins on one edge and layer that are
# consecutive bits of one bus. Pins sit on the nearest track, so the steps
# inside a group alternate, and the group row gives the smallest and largest.
set groups {}
set group {}
foreach row $rows {
  lassign $row rank along name edge layer
  set base $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  if {[llength $group] > 0} {
    lassign $group group_edge group_layer group_base last_bit direction
    set next [expr {$bit ne "" && $last_bit ne "" ? $bit - $last_bit : 0}]
    if {$edge eq $group_edge && $layer eq $group_layer && $base eq $group_base
        && $next in {1 -1} && ($direction == 0 || $next == $direction)} {
      lset group 3 $bit
      lset group 4 $next
      lset group 5 [concat [lindex $group 5] [list $row]]
      continue
    }
    lappend groups $group
  }
  set group [list $edge $layer $base $bit 0 [list $row]]
}
lappend groups $group

# OUTPUTS
set csv_path $::env(HANDOFF_DIR)/cni_rx_pins.csv
set rst_path $::env(PROJECT_DIR)/doc/pin_order.rst
if {[info exists ::env(PIN_TABLE_RST)] && $::env(PIN_TABLE_RST) ne ""} {
  set rst_path $::env(PIN_TABLE_RST)
}
file mkdir [file dirname $csv_path] [file dirname $rst_path]

set csv [open $csv_path w]
puts $csv "edge,order,pin,direction,layer,along_um,x_um,y_um"
set order 0
set previous_edge ""
foreach row $rows {
  lassign $row rank along name edge layer direction x y
  set order [expr {$edge eq $previous_edge ? $order + 1 : 1}]
  set previous_edge $edge
  puts $csv [join [list $edge $order $name $direction $layer [micron $along] [micron $x] [micron $y]] ,]
}
close $csv

set source $database
if {[string first $::env(PROJECT_DIR)/ $database] == 0} {
  set source [string range $database [string length $::env(PROJECT_DIR)/] end]
}
set digest [lindex [exec md5sum $database] 0]
set run ""
if {[info exists ::env(PIN_TABLE_RUN)] && $::env(PIN_TABLE_RUN) ne ""} {
  set run " of run $::env(PIN_TABLE_RUN)"
}

set rst [open $rst_path w]
puts $rst "Generated by ``scripts/pin_table.tcl`` from ``$source`` (MD5 ``$digest``)$run."
puts $rst "Positions are the centres of the pin shapes, along each edge from its west or south end."
puts $rst ""
puts $rst ".. csv-table:: Pin groups by edge and position"
puts $rst "   :header: Edge, First pin, Last pin, Pins, Layer, Shape W x H (um), From (um), To (um), Step (um)"
puts $rst ""
foreach group $groups {
  lassign $group edge layer base last_bit direction members
  set first [lindex $members 0]
  set last [lindex $members end]
  set steps {}
  set previous ""
  foreach member $members {
    if {$previous ne ""} {
      lappend steps [expr {[lindex $member 1] - $previous}]
    }
    set previous [lindex $member 1]
  }
  set step ""
  if {[llength $steps] > 0} {
    set low [tcl::mathfunc::min {*}$steps]
    set high [tcl::mathfunc::max {*}$steps]
    set step [expr {$low == $high ? [micron $low] : "[micron $low] to [micron $high]"}]
  }
  set shapes [lsort -unique [lmap member $members {lindex $member 8}]]
  puts $rst [string trimright [format "   %s, ``%s``, ``%s``, %d, %s, %s, %s, %s, %s" $edge [lindex $first 2] \
    [lindex $last 2] [llength $members] $layer [join $shapes " and "] [micron [lindex $first 1]] \
    [micron [lindex $last 1]] $step]]
}
puts $rst ""
puts $rst ".. csv-table:: Every signal pin by edge and position"
puts $rst "   :header: Edge, No., Pin, Direction, Layer, Along (um), X (um), Y (um)"
puts $rst ""
set order 0
set previous_edge ""
foreach row $rows {
  lassign $row rank along name edge layer direction x y
  set order [expr {$edge eq $previous_edge ? $order + 1 : 1}]
  set previous_edge $edge
  puts $rst [format "   %s, %d, ``%s``, %s, %s, %s, %s, %s" $edge $order $name $direction $layer \
    [micron $along] [micron $x] [micron $y]]
}
close $rst

set counts {}
foreach edge {south north west east} {
  lappend counts "[llength [lsearch -all -index 3 $rows $edge]] $edge"
}
puts "PASS pin_table: [llength $rows] signal pins ([join $counts {, }]) in [llength $groups] groups,\
  $supply_shapes supply shapes apart; written to $csv_path and $rst_path"
