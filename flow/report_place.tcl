set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER ONLY
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_units > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# WORST ENDPOINTS BY UNIT
# A unit is the first level of the instance path, or the port's name without its index.
proc unit_of {name} {
  regsub {\..*$} $name {} name
  regsub {\[.*$} $name {} name
  regsub {/.*$} $name {} name
  return $name
}
set worst [dict create]
set endpoints [open $::env(ENDPOINT_FILE) w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $endpoints [format "%.1f %s %s" $slack $from $to]
  set key "[unit_of $from] -> [unit_of $to]"
  if {![dict exists $worst $key]} { dict set worst $key [list $slack 0] }
  if {$slack < 0} { dict set worst $key [list [lindex [dict get $worst $key] 0] [expr {[lindex [dict get $worst $key] 1] + 1}]] }
}
close $endpoints

set summary [open $report a]
puts $summary "\nWorst setup slack by start and end unit (1000 worst endpoints; failing endpoints counted)"
foreach key [lsort -real -index 1 [lmap {key value} $worst {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $key units slack failing
  puts $summary [format "%8.1f ps %5d  %s" $slack $failing $units]
}
close $summary
