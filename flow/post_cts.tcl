# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pins, driven
# from the nearest leaf net of the main tree that clocks the clock gates.
# The registers that write an SRAM sit behind those gates, so the SRAM is
# clocked about when they are. Each clock pin loads 25 fF. Fed by a BUFx4
# from the input of an ungated leaf, the SRAMs were clocked 230 ps after
# their data's registers (hold -105 ps at SS), and hung directly on a leaf
# net 40 um away, 220 ps.
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  set root [tree_root $net]
  if {$gates > 0 && $root ne ""} {
    lappend leaf_drivers [list [$driver getInst] $root]
  }
}

array set macro_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  lappend macro_pins($inst_name) [list $pin_name $root_name]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst_name [lsort [array names macro_pins]] {
  set macro [$block findInst $inst_name]
  lassign [lindex $macro_pins($inst_name) 0] pin_name root_name
  set box [[$macro findITerm $pin_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaf_drivers {
    lassign $leaf driver root
    if {$root ne $root_name} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No leaf of the $root_name tree found for $inst_name."
  }
  set source [[$best findITerm Y] getNet]
  set name "sram_clock_[string map {/ _ . _ [ _ ] _ \\ {}} $inst_name]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set halo [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  set outline [$macro getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {max([$outline xMin] - $halo, [[$block getCoreArea] xMin])}]
  } else {
    set x [expr {min([$outline xMax] + $halo, [[$block getCoreArea] xMax] - $halo)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $macro_pins($inst_name) {
    [$macro findITerm [lindex $pin 0]] connect $net
  }
  utl::info FLW 942 "$inst_name clock buffer fed from [$source getName], [expr {$best_distance / 1000.0}] um away."
}
global_connect

# SCAN CHAINS
# Restitching removes the buffers of the old links, so the new links get
# slew and length repair.
source $::env(FLOW_DIR)/scan_restitch.tcl

# The timing repair follows in a session of its own (flow/cts_repair.tcl):
# after the edits above, repair_design in this session stopped on a pin of
# a removed link buffer (ORD-2018).
