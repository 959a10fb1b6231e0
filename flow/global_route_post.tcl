source $::env(LAYOUT_SCRIPTS)/timing_excerpt.tcl

# PORT BUFFERS
# Repair takes out an input buffer that does not pay for itself, but every port that switches needs
# one. An input whose net reaches anything but buffers, delay cells and inverters gets a buffer back.
set block [ord::get_db_block]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { lappend clock_sources [get_full_name $source] }
}
set buffered {}
global_route -start_incremental
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  set net [$block findNet [[[$block findBTerm $name] getNet] getName]]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set index [llength $buffered]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$index -net_name port_buffer_net_$index
  lappend buffered $name
}

# SLEW AFTER HOLD REPAIR
# The stage's hold repair adds delay cells after its last design repair, and a weak one can drive a long
# net (full-8: HB1xp67 hold26028 drove two tag SRAM address pins 40 and 86 um away at 391 ps in the
# extraction, against the 320 ps limit). With GRT_SLEW_MARGIN set (percent), slew and capacitance are
# repaired again with that margin, then hold for the ends that miss its margin after it.
if {[info exists ::env(GRT_SLEW_MARGIN)] && $::env(GRT_SLEW_MARGIN) ne ""} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
}
detailed_placement
global_route -end_incremental
puts "global_route_post: buffers added at [llength $buffered] inputs: [join $buffered { }]"

# ANTENNAS
# The kit's LEF states no antenna rules, so the check is expected to find nothing here.
set antenna_report $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
if {[check_antennas -report_file $antenna_report] > 0} {
  repair_antennas
  check_antennas -report_file $antenna_report
}

estimate_parasitics -global_routing
write_timing_excerpt 5_1_grt "estimated from global routes"
