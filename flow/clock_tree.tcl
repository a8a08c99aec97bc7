# CLOCK WIRES
# Clock nets are routed from M4 up, mostly on M5. The platform's clock
# estimate of 51 mOhm/um is three times M5's, and would build a tree for
# wires that are not there.
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/gate_clones.tcl

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the registers. The SRAM clock pins leave core_clk's net for the
# build and join a leaf of the register tree afterwards (flow/post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "Disconnected [llength $::sram_clock_pins] SRAM clock pins for the tree build."
