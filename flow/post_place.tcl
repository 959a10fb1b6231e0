# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Repairing here, with ideal clocks, lets
# the placed database show what the netlist and floorplan reach.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS
# Every endpoint must be timed and every register clocked, so any finding stops the flow.
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $setup_report
set findings [string trim [read [set report [open $setup_report]]]]
close $report
if {$findings != ""} {
  puts $findings
  error "post_place: constraint gaps, see $setup_report"
}

# PLACEMENT AND SUPPLIES
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} { incr open }
  }
}
if {$open > 0} { error "post_place: $open supply pins are not connected" }
