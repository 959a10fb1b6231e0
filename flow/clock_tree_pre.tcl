# CLOCK WIRES
# The platform's estimate for clock wires is far above the M5 wires that the tree is routed on.
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# SRAM CLOCK PINS
# The SRAM clock pins leave their net while the tree is built, so that the tree builder does not put
# the SRAMs on a macro tree of their own, clocked well ahead of the registers. They go back on the
# register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
    error "clock_tree_pre: [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "clock_tree_pre: [llength $::sram_clock_pins] SRAM clock pins detached"
