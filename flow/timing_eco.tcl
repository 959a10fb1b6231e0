# TIMING ECO ON A ROUTED DATABASE
# The last setup and hold misses of a routed layout are repaired on its database, with the parasitics of
# its own extraction, and only the nets whose pins changed are routed again.
# Environment: START_DB, ECO_DB, SDC_FILE, SLOW_LIB_FILES, FAST_LIB_FILES, SLOW_SPEF, FAST_SPEF,
# SETUP_MARGIN and HOLD_MARGIN (ps), optionally USEFUL_SKEW_BUFFER and USEFUL_SKEW_KEEP (ps) and SLEW_MARGIN
# (percent), LAYOUT_SCRIPTS, REPORTS_DIR, FILL_CELLS, the routing layers and the global route adjustments
# that global_route_pre.tcl reads.
foreach name {START_DB ECO_DB SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF SETUP_MARGIN HOLD_MARGIN
              LAYOUT_SCRIPTS REPORTS_DIR FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "timing_eco: $name is not set" }
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(START_DB)
set block [ord::get_db_block]
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}
}
proc failing {delay corner margin} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
}
puts [format "timing_eco: before: setup %.1f ps at SS (%d under %s ps), hold %.1f ps at FF (%d under %s ps)" \
  [worst max slow] [failing max slow $::env(SETUP_MARGIN)] $::env(SETUP_MARGIN) \
  [worst min fast] [failing min fast $::env(HOLD_MARGIN)] $::env(HOLD_MARGIN)]

# STATE BEFORE
# Every instance with its master and place, so that what the repair added, resized or moved is known.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Fill cells leave their sites to the repair and come back after it.
remove_fillers
global_route -start_incremental

# USEFUL SKEW
# With USEFUL_SKEW_BUFFER set, a register whose data misses the setup margin, while every path from it
# keeps more than USEFUL_SKEW_KEEP ps, takes that buffer in front of its clock pin (one buffer for such
# registers on each clock net), so that it captures later. Hold repair below covers the paths into it.
if {[info exists ::env(USEFUL_SKEW_BUFFER)] && $::env(USEFUL_SKEW_BUFFER) ne ""} {
  set skewed [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::env(SETUP_MARGIN)] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set from [find_timing_paths -from [get_pins -of_objects $cell -filter "direction == output"] -path_delay max \
      -scenes slow -group_path_count 1]
    if {[llength $from] && [get_property [lindex $from 0] slack] <= $::env(USEFUL_SKEW_KEEP)} continue
    set clock_pin [get_pins $name/CLK]
    dict lappend skewed [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  set index 0
  set count 0
  foreach {net pins} $skewed {
    set buffer [insert_buffer -buffer_cell $::env(USEFUL_SKEW_BUFFER) -load_pins [get_pins $pins] \
      -buffer_name eco_skew_$index -net_name eco_skew_net_$index]
    set_dont_touch $buffer
    incr index
    incr count [llength $pins]
  }
  puts "timing_eco: $count registers on $index clock nets take a delay buffer on their clock"
}
# SLEW
# With SLEW_MARGIN set, pins whose slew from the extraction comes within that share of the limit are
# repaired first, since sign-off's extraction reads slower edges than the flow's estimates.
# The functional constraints hold scan_en constant, which hides its nets from the repair, while sign-off
# judges slew in every mode: the case analysis is lifted for this repair, as in the clock tree stage.
if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence {size buffer unbuffer swap vt_swap} -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# Unchanged cells are locked while the new and resized ones are legalized.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
    incr moved
  }
}

# ROUTE THE CHANGED NETS
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $::env(LAYOUT_SCRIPTS)/global_route_pre.tcl
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/timing_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts [format "timing_eco: %d cells added or resized, %d moved, %d nets routed again" \
  [expr {[llength $changed] - $moved}] $moved [dict size $nets]]
write_db $::env(ECO_DB)
