# The SRAMs are clocked from the clock gates' level of the tree, which is
# too early for some writes (the data buffer's inputs missed setup by
# 172 ps at SS). Where an SRAM's inputs miss setup, buffers are added ahead
# of its clock buffer, one a round, until they meet it with a margin or its
# read paths would lose theirs. Hold at its inputs is left to the repair.
proc sram_clock_arrival {macro} {
  foreach pin [get_pins -of_objects $macro] {
    if {[string match *clk [get_name $pin]]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

proc sram_slack {macro direction} {
  set pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == $direction"] {
    if {![string match *clk [get_name $pin]]} {
      lappend pins $pin
    }
  }
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  } else {
    set path [lindex [find_timing_paths -through $pins -path_delay max] 0]
  }
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

set block [ord::get_db_block]
set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set skew_buffers {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    lappend skew_buffers $inst
  }
}
set skew_count 0
for {set round 0} {$round < 16} {incr round} {
  set added 0
  foreach buffer $skew_buffers {
    set clock_net [[$buffer findITerm Y] getNet]
    set macros {}
    foreach iterm [$clock_net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        lappend macros [get_cells [[$iterm getInst] getName]]
      }
    }
    set input_slack [sram_slack [lsort -unique $macros] input]
    set output_slack [sram_slack [lsort -unique $macros] output]
    if {$input_slack >= 20 || $output_slack < 60} {
      continue
    }
    set source [[$buffer findITerm A] getNet]
    set name "[$buffer getName]_skew$round"
    set delay [odb::dbInst_create $block $skew_master $name]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $source
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    incr added
  }
  if {$added == 0} {
    break
  }
  incr skew_count $added
  global_connect
  estimate_parasitics -placement
}
utl::info FLW 962 "Added $skew_count clock buffers ahead of the SRAMs in $round rounds."
foreach inst [get_cells -hierarchical *u_macro] {
  if {[sram_clock_arrival $inst] eq ""} {
    continue
  }
  puts [format "SRAM %-40s clock %6.1f ps, input setup %6.1f ps, read setup %6.1f ps" [get_full_name $inst] \
    [sram_clock_arrival $inst] \
    [sram_slack $inst input] [sram_slack $inst output]]
}
