# CORE CLOCK TRUNK
# Trial script, not part of the flow (run cts-5): sourced at the end of
# flow/clock_tree.tcl with CLOCK_TRUNK_COLUMNS, CLOCK_TRUNK_ROWS and
# CLOCK_TRUNK_CELL set, and CLOCK_TRUNK_FLAT_GATES to leave the gates
# without a tree. An H-tree of buffers runs from the core_clk port to
# columns x rows taps over the core. Each tap takes the clock pins in its
# rectangle, and the tree builder works below the taps only.
set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set columns $::env(CLOCK_TRUNK_COLUMNS)
set rows $::env(CLOCK_TRUNK_ROWS)
set core [$block getCoreArea]
set root_net [$block findNet core_clk]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Splits a rectangle in two along its longer side until it holds one tap.
proc branch {name net x0 y0 x1 y1 columns rows} {
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set out [trunk_buffer $name $x $y $net]
  if {$columns == 1 && $rows == 1} {
    return [list [list $out $x0 $y0 $x1 $y1]]
  }
  if {$columns >= $rows} {
    set half [expr {$columns / 2}]
    return [concat [branch ${name}_0 $out $x0 $y0 $x $y1 $half $rows] \
      [branch ${name}_1 $out $x $y0 $x1 $y1 $half $rows]]
  }
  set half [expr {$rows / 2}]
  return [concat [branch ${name}_0 $out $x0 $y0 $x1 $y $columns $half] \
    [branch ${name}_1 $out $x0 $y $x1 $y1 $columns $half]]
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
set taps [branch clock_trunk $root_net [$core xMin] [$core yMin] [$core xMax] [$core yMax] $columns $rows]

set moved 0
foreach sink $sinks {
  lassign [$sink getAvgXY] found x y
  foreach tap $taps {
    lassign $tap net x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      $sink disconnect
      $sink connect $net
      incr moved
      break
    }
  }
}
global_connect

# The builder gets the taps, the lane clocks and every gated clock net. A
# gated net left off the list would get no tree.
set clock_nets {}
foreach tap $taps {
  lappend clock_nets [[lindex $tap 0] getName]
}
foreach name {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  lappend clock_nets $name
}
if {![info exists ::env(CLOCK_TRUNK_FLAT_GATES)]} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
utl::info FLW 985 "Clock trunk: [llength $taps] taps, $moved of [llength $sinks] core_clk pins moved to them, [llength $clock_nets] nets for the tree builder."
