# DESIGN AT ONE CORNER
foreach name {CORNER LIB_FILES ODB_FILE SPEF_FILE SDC_FILE TABLE_FILE DUMP_FILE} {
  if {![info exists ::env($name)] || $::env($name) == ""} { error "sdc_port_table: $name is not set" }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The mode's own constraints count their port budgets from the tree's arrival, which needs the tree
# marked as built. A hand-off copy calls no sign-off procedure, so the flag changes nothing for it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT TABLE
# Arrival and slack at every signal port, and the constraints as the tool holds them.
set table [open $::env(TABLE_FILE) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} continue
  set direction [get_property $port direction]
  with_output_to_variable slack [list report_slack -digits 3 $port]
  set arrival ""
  if {$direction == "input"} {
    with_output_to_variable arrival [list report_arrival -digits 3 $port]
  }
  puts $table [join [list $name $direction [string map {\n " | "} [string trim $arrival]] [string map {\n " | "} [string trim $slack]]] "\t"]
}
close $table
write_sdc -digits 3 $::env(DUMP_FILE)
