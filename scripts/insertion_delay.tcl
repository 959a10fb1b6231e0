# LIMITS (ps)
set insertion_limit {clk 350 cfg_clk 420}
set skew_limit 80

# DESIGN
foreach name {DEF_FILE SDC_FILE TECH_LEF CELL_LEFS LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) == ""} { error "insertion_delay: $name is not set" }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)

# The constraints are read with ideal clocks, so their port budgets are not moved to the tree's arrival.
# Only the clocks matter here, and they are propagated below.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK TREE
# Before the tree is built each clock source drives registers directly. A source net with a load that is
# not a buffer, an inverter or a clock gate means that there is no tree to measure.
set tree_cells {^(BUF|INV|CKINV|HB|ICG)}
set bare {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[$source is_top_level_port]} {
      set net [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $source]] getNet] getName]]
    } else {
      set net [get_nets -of_objects $source]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set leaves [lsearch -all -inline -not -regexp [lmap load $loads {get_property [$load instance] ref_name}] $tree_cells]
    if {[llength $leaves] > 0} {
      lappend bare "[get_name $clock] drives [llength $leaves] of its [llength $loads] loads without a tree buffer"
    }
  }
}
if {[llength $bare] > 0} {
  puts "INSERTION DELAY AT THE PORT REGISTERS"
  puts "database $::env(DEF_FILE)"
  puts "FAIL: no clock tree in this database. [join $bare {; }]"
  exit 1
}

# PARASITICS
# Routed databases come with their SPEF. A database before routing gets wire estimates from placement.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ($::env(SPEF_FILE))"
} else {
  source $::env(WIRE_RC)
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) != ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Arrivals are read from the paths, which a full timing update fills in.
report_worst_slack -max

# PORT REGISTERS
# Registers whose D input is reached from an input port, and registers that launch a path to an output
# port. The clock and the scan ports are left out, since shift paths are not functional port paths.
set inputs [get_ports -filter "direction == input" *]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|scan_en|scan_in.*)$}]
set outputs [get_ports -filter "direction == output" *]
set outputs [lsearch -all -inline -not -regexp [lmap port $outputs {get_full_name $port}] {^scan_out.*$}]

set clock_pins [dict create]
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat -trace_arcs enabled] {
  if {[sta::object_type $pin] != "Pin" || [get_property $pin lib_pin_name] != "D"} continue
  set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] == 1} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
}
set captured [dict size $clock_pins]
foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[sta::object_type $pin] != "Pin"} continue
  if {[get_property $pin is_register_clock]} { dict set clock_pins [get_full_name $pin] $pin }
}
puts "insertion_delay: [dict size $clock_pins] port registers, $captured capture from inputs"

# ARRIVALS
# Each register's insertion is its rising clock arrival, midway between the early and the late arrival.
# A register reached through no buffer or inverter hangs beside the tree.
set arrivals [dict create]
set untreed {}
set unclocked {}
foreach {name pin} $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach bound {min max} {
    set iterator [$vertex path_iterator rise $bound]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {\^(?:min|max) (\S+) \^} [$path tag] -> clock]} continue
      set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
      dict set found $clock $bound [expr {[sta::format_time [$path arrival] 6] - [sta::format_time $edge 6]}]
      if {$bound == "max"} {
        set buffers 0
        foreach step [$path pins] {
          if {[$step is_top_level_port]} continue
          if {[regexp {^(BUF|INV|CKINV|HB)} [get_property [$step instance] ref_name]]} { incr buffers }
        }
        if {$buffers == 0} { lappend untreed $name }
      }
    }
    $iterator finish
  }
  if {[dict size $found] != 1 || [llength [dict get [lindex [dict values $found] 0]]] != 4} {
    lappend unclocked $name
    continue
  }
  set clock [lindex [dict keys $found] 0]
  set early [dict get $found $clock min]
  set late [dict get $found $clock max]
  dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] $name]
}

# REPORT
set failures 0
puts ""
puts "INSERTION DELAY AT THE PORT REGISTERS"
puts "database $::env(DEF_FILE), parasitics $parasitics"
puts "arrival at the Liberty corner given, midway between early and late, rising edge, from the clock port"
puts [format "%-9s %9s %8s %8s %8s %8s %8s %8s  %s" clock registers min mean max skew limit skew_lim result]
foreach clock [dict keys $insertion_limit] {
  if {![dict exists $arrivals $clock]} {
    puts [format "%-9s %9d %8s %8s %8s %8s %8d %8d  %s" $clock 0 - - - - [dict get $insertion_limit $clock] $skew_limit FAIL]
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set values [lmap entry $sorted {lindex $entry 0}]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set ok [expr {$high <= [dict get $insertion_limit $clock] && $skew <= $skew_limit}]
  if {!$ok} { incr failures }
  puts [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f %8d %8d  %s" $clock [llength $values] $low $mean $high $skew \
    [dict get $insertion_limit $clock] $skew_limit [expr {$ok ? "PASS" : "FAIL"}]]
  puts [format "          earliest %s (%.1f), latest %s (%.1f)" [lindex $sorted 0 1] $low [lindex $sorted end 1] $high]
}
foreach clock [dict keys $arrivals] {
  if {![dict exists $insertion_limit $clock]} {
    puts "FAIL: [llength [dict get $arrivals $clock]] port registers on $clock, which has no limit"
    incr failures
  }
}
if {[llength $unclocked] > 0} {
  puts "FAIL: [llength $unclocked] port registers without exactly one rising clock arrival, such as [lindex $unclocked 0]"
  incr failures
}
if {[llength $untreed] > 0} {
  puts "FAIL: [llength $untreed] of [dict size $clock_pins] port registers are clocked through no tree buffer, such as [lindex $untreed 0]"
  incr failures
}
if {$failures > 0} {
  puts "insertion_delay: $failures checks failed"
  exit 1
}
puts "insertion_delay: all limits met"
