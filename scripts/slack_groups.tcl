# Slack of a placed or routed layout by start and end group and by unit, one corner a session.
# Environment: ODB_FILE, SDC_FILE, LIB_FILES, CORNER (slow or fast), REPORT_FILE, and SPEF_FILE for a
# routed layout (else wires are estimated from global routes or from placement).
# At the slow corner it groups the failing setup endpoints, at the fast corner the failing hold endpoints:
# count, total negative slack and worst slack for each group, where a group is the kind of start and end
# (port, register or SRAM) or cfg_clk when either clock is cfg_clk, and for each unit, the first level of
# the endpoint's instance path.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
# After the clock tree the port budgets count from the tree's mean arrival, which needs the tree marked as
# built, and clocks are propagated.
set placed [string match *3_place* $::env(ODB_FILE)]
if {!$placed} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
if {!$placed} { set_propagated_clock [all_clocks] }
if {!([info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "")} {
  if {[string match *grt* $::env(ODB_FILE)]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set corner $::env(CORNER)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$corner eq "fast" ? "hold" : "setup"}]

proc kind_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] && [string first / $name] < 0} { return port }
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} { return SRAM }
  return register
}
proc unit_of {name} {
  regsub {\..*$} $name {} name
  regsub {\[.*$} $name {} name
  regsub {/.*$} $name {} name
  regsub {^\\} $name {} name
  return $name
}
proc clock_of {path which} {
  set clock [get_property $path $which]
  if {$clock eq ""} { return "" }
  return [get_name $clock]
}

set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set groups [dict create]
set units [dict create]
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set clocks [list [clock_of $path startpoint_clock] [clock_of $path endpoint_clock]]
  if {[lsearch $clocks cfg_clk] >= 0} {
    set group "cfg_clk"
  } else {
    set group "[kind_of $start] to [kind_of $end]"
  }
  set unit [unit_of [get_full_name $end]]
  foreach {table key} [list groups $group units $unit] {
    if {![dict exists [set $table] $key]} { dict set $table $key [list 0 0.0 $slack] }
    lassign [dict get [set $table] $key] count tns worst
    dict set $table $key [list [expr {$count + 1}] [expr {$tns + $slack}] [expr {min($worst, $slack)}]]
  }
  set total [expr {$total + $slack}]
}

set worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]

set report [open $::env(REPORT_FILE) w]
puts $report "corner $corner, $check, layout $::env(ODB_FILE), constraints $::env(SDC_FILE)"
puts $report [format "worst %s slack %.1f ps, failing endpoints %d, total negative slack %.1f ps" \
  $check $worst_slack [llength $paths] $total]
foreach {title table} {"by start and end group" groups "by unit of the endpoint" units} {
  puts $report "\nfailing $check endpoints $title"
  puts $report [format "%-28s %8s %12s %10s" group endpoints tns_ps worst_ps]
  set rows [lmap {key value} [set $table] {list $key {*}$value}]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key count tns worst_row
    puts $report [format "%-28s %8d %12.1f %10.1f" $key $count $tns $worst_row]
  }
}
close $report
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORT_FILE)
puts "slack groups: $::env(REPORT_FILE)"
