set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_OUT)
set lef $::env(ASAP7_LEF)
set chains 8

# READ NETLIST
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeregfile_128x64.lef
read_lef $lef/fakeram_256x128.lef
read_verilog $netlist
link_design cni_rx
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Buffers and inverters that repair may put into a link are followed, and an inverter counts
# as one more inversion.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# NEXT LINK
# Every scan input and scan_out port reached from a net through repeaters, with the inversions
# on the way.
proc chain_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[is_repeater $inst] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set step [string match INV* [[$inst getMaster] getName]]
        lappend loads {*}[chain_loads $next [expr {$inversions + $step}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  return $loads
}

# CLOCK OF A FLOP
# The clock port found back through the clock tree's repeaters and the clock gates.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set start $net
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  set root unknown
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  dict set clock_roots $start $root
  return $root
}

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# TRACE
set order [open $out/chains.txt w]
set chained [dict create]
set lengths {}
set parities {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain: no scan_in\[$chain\] net"
    lappend lengths 0
    lappend parities 0
    continue
  }
  set net [$input getNet]
  set clock [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}]
  set foreign 0
  set inversions 0
  set length 0
  set last "scan_in\[$chain\]"
  set end ""
  while {1} {
    set loads [chain_loads $net 0]
    if {[llength $loads] == 0} {
      fail "chain $chain: $last drives no scan input and no scan_out"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [plain [[lindex $load 1] getName]] : [lindex $load 1]}}]
      fail "chain $chain: $last drives [llength $loads] scan inputs or outputs ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $loads 0] kind target step
    incr inversions $step
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [plain [$target getName]]
    if {[dict exists $chained $name]} {
      fail "chain $chain: $name is reached a second time"
      break
    }
    dict set chained $name $chain
    incr length
    set root [clock_root [[$target findITerm CLK] getNet]]
    if {$root ne $clock} {
      if {$foreign == 0} {
        fail "chain $chain: $name is clocked from $root, not $clock"
      }
      incr foreign
    }
    puts $order "$chain $length $name"
    # QN drives the next link, so every flop inverts.
    incr inversions
    set last $name
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: $name has no QN net"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fail "chain $chain: scan_in\[$chain\] ends at $end"
  }
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  puts [format "chain %d: scan_in\[%d\] to %s through %d flops on %s, %d inversions" \
    $chain $chain [expr {$end eq "" ? "a break" : $end}] $length $clock $inversions]
  if {$foreign > 0} {
    fail "chain $chain: $foreign flops not on $clock"
  }
}
close $order

# UNCHAINED FLOPS
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $chained [plain [$inst getName]]]} {
      lappend unchained [plain [$inst getName]]
    }
  }
}
puts "scan flops: $scan_flops in the netlist, [dict size $chained] in chains"
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops belong to no chain, among them [join [lrange $unchained 0 4] {, }]"
}

# BENCH PARAMETERS
set header [open $out/chains.svh w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam logic \[$chains*16-1:0\] CHAIN_LENGTHS = {[join [lmap length [lreverse $lengths] {format "16'd%d" $length}] {, }]};"
puts $header "localparam logic \[$chains-1:0\] CHAIN_INVERTED = $chains'b[join [lreverse $parities] {}];"
close $header

if {$failures > 0} {
  puts "TRACE FAIL: $failures checks failed"
  exit 1
}
puts "TRACE PASS"
