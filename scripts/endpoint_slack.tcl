foreach name {DEF_FILE SPEF_FILE SDC_FILE TECH_LEF CELL_LEFS LIB_FILES REGISTERS CORNER} {
  if {![info exists ::env($name)] || $::env($name) == ""} { error "endpoint_slack: $name is not set" }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
# The port budgets count from the tree's mean arrival, which needs the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# DATA PINS OF THE REGISTERS
# A register goes by its RTL name, and its flop by that name and the suffix of its flop type.
set pins {}
foreach register [split [string trim $::env(REGISTERS)] "\n "] {
  set flops [get_cells -quiet "[string map {[ \\[ ] \\]} $register]\$*"]
  if {[llength $flops] != 1} { error "endpoint_slack: [llength $flops] flops for $register" }
  lappend pins [get_pins -of_objects $flops -filter "name == D"]
}

foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "ENDPOINT %s %s setup %.1f ps hold %.1f ps" $::env(CORNER) [get_full_name $pin] \
    $setup $hold]
}
foreach pin $pins {
  report_checks -to $pin -path_delay max -format full -digits 1
}
