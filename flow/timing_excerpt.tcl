proc write_timing_excerpt {stage parasitics} {
  set file_name $::env(REPORTS_DIR)/${stage}_timing.rpt
  set report [open $file_name w]
  puts $report "stage $stage, parasitics $parasitics, propagated clocks"

  # WORST SLACK BY CORNER
  puts $report [format "%-6s %-6s %10s %10s %9s" corner check worst_ps tns_ps failing]
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
      set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
      puts $report [format "%-6s %-6s %10.1f %10.1f %9d" $corner $check $slack $tns [llength $paths]]
    }
  }
  close $report

  # WORST PATHS
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
        -format end -digits 1 >> $file_name
    }
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file_name
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file_name
  report_design_area >> $file_name
  puts "timing excerpt: $file_name"
}
