source $::env(PROJECT_DIR)/scripts/handoff_timing.tcl

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set model $handoff/cni_rx_$corner.lib
if {[info exists ::env(CHECK_MODEL)] && $::env(CHECK_MODEL) ne ""} {
  set model $::env(CHECK_MODEL)
}
set sdc $handoff/check/cni_rx_model_$corner.sdc
set reference_path $handoff/check/model_${corner}_reference.txt
set check_dir $handoff/check/model_$corner
file mkdir $check_dir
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

foreach path [list $model $sdc $reference_path $handoff/cni_rx.v $handoff/cni_rx.lef] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "model $corner: missing or empty $path"
  }
}
finish

# PORTS COMPARED
# Inputs by setup and hold, outputs by their late clock-to-output (setup).
set compared {
  {lane0_data[0]} {setup hold} {lane0_valid} {setup hold} {lane2_data[31]} {setup hold}
  {lane3_data[63]} {setup hold}
  {mreq_ready} {setup hold} {mrsp_ready} {setup hold}
  {mreq_valid} setup {mreq_data[0]} setup {mrsp_valid} setup {mrsp_data[0]} setup
  {tx_credit_return[0]} setup {tx_retry_request} setup {tx_retry_sequence[7]} setup
  {tx_link_ready} setup
  {scan_in[0]} {setup hold} {scan_in[4]} {setup hold} {scan_out[0]} setup {scan_out[7]} setup
}

# The output tables lump the port net's load at its driver, so outputs may
# read some ps worse than flat timing. Nothing may read better.
set optimistic 2.0
set pessimistic 20.0

# Reported without a verdict. The model has only the late clock-to-output,
# so output hold is not modelled, and its arcs include the clock insertion
# that the register port's bounds leave out.
set reported {
  {mreq_valid} hold {mrsp_valid} hold {tx_retry_request} hold {scan_out[0]} hold
  {reg_req} setup {reg_addr[3]} setup {reg_wdata[0]} setup {reg_ack} setup {reg_rdata[0]} setup
}

# WRAPPER
# The block's own ports around the model, so that the constraints find them
set channel [open $handoff/cni_rx.v]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
    break
  }
}
close $channel
if {![llength $names]} {
  error "no port declarations in $handoff/cni_rx.v"
}
set wrapper $check_dir/cni_rx_wrapper.v
set channel [open $wrapper w]
puts $channel "module cni_rx_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $channel "  cni_rx u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# PORT CONSTRAINTS
# Constraints on internal pins and cells are left out. One that also names a
# port would change that port's timing, so it fails the check.
set channel [open $sdc]
set text [read $channel]
close $channel
set kept {}
set left_out 0
foreach command [split [string map [list "\\\n" " "] $text] "\n"] {
  if {[regexp {^\s*current_design\y} $command]} {
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets} $command]} {
    if {[string match "*get_ports*" $command]} {
      fail "model $corner: a constraint joins ports and internal objects: [string range $command 0 120]"
    }
    incr left_out
    continue
  }
  lappend kept $command
}
set port_sdc $check_dir/cni_rx_model_ports.sdc
set channel [open $port_sdc w]
puts $channel [join $kept "\n"]
close $channel
finish

# LIBRARIES
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner '$corner'" }
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $model

# MODEL TIMING
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $handoff/cni_rx.lef
read_verilog $wrapper
link_design cni_rx_wrapper
if {[catch {read_sdc $port_sdc} message]} {
  fail "model $corner: the port constraints do not read: $message"
}
finish
puts "Port constraints: [llength $kept] commands kept, $left_out on internal objects left out"

lassign [read_timing $reference_path] origin reference
set measured [measure_timing]
puts "Flat reference: $origin"
puts "Model: $model"

# COMPARISON
proc row {port side flat found} {
  set difference -
  if {[finite $flat] && [finite $found]} {
    set difference [format %+.1f [expr {$found - $flat}]]
  }
  puts [format "%-22s %-6s %12s %12s %9s" $port $side $flat $found $difference]
}
puts [format "%-22s %-6s %12s %12s %9s" port side flat model difference]
set worst_better 0.0
set worst_worse 0.0
foreach {port sides} $compared {
  set key [list port $port]
  if {![dict exists $reference $key] || ![dict exists $measured $key]} {
    fail "model $corner: $port is missing from the flat timing or the model's"
    continue
  }
  foreach side $sides {
    set flat [dict get $reference $key $side]
    set found [dict get $measured $key $side]
    row $port $side $flat $found
    if {[finite $flat] && [finite $found]} {
      set difference [expr {$found - $flat}]
      set worst_better [expr {max($worst_better, $difference)}]
      set worst_worse [expr {min($worst_worse, $difference)}]
      if {$difference > $optimistic || $difference < -$pessimistic} {
        fail [format "model %s: %s %s slack %.1f ps against %.1f ps flat (%+.1f ps)" \
          $corner $port $side $found $flat $difference]
      }
    } elseif {$flat ne $found} {
      fail "model $corner: $port $side slack $found against $flat flat"
    }
  }
}
puts "Reported only:"
foreach {port side} $reported {
  set key [list port $port]
  if {![dict exists $reference $key] || ![dict exists $measured $key]} {
    fail "model $corner: $port is missing from the flat timing or the model's"
    continue
  }
  row $port $side [dict get $reference $key $side] [dict get $measured $key $side]
}
puts [format "Model against flat timing: %+.1f to %+.1f ps, limits %+.1f and %+.1f ps" \
  $worst_worse $worst_better -$pessimistic $optimistic]
finish
puts "PASS model $corner: [file tail $model] within its limits of flat timing at every port compared"
