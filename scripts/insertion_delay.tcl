# LIMITS (ps)
set insertion_limit {clk 350 cfg_clk 420}
set skew_limit 80

# PORT GROUPS
# The groups of the pin order, so that each interface's registers can be set beside its neighbour's.
set groups {
  iss_ld0   {iss_ld0_*}
  iss_ld1   {iss_ld1_*}
  iss_st    {iss_st_* iss_sq_free}
  std       {std_*}
  res0      {res0_*}
  res1      {res1_*}
  xlt       {xlt_*}
  cmp       {cmp_*}
  l2        {l2_*}
  cfg       {cfg_*}
  scan      {scan_in* scan_out*}
  div_phase {div_phase}
  rst_n     {rst_n}
}
# scan_en only selects the scan inputs and opens the clock gates, so no register captures it.
set ungrouped {clk scan_en}

# DESIGN
foreach name {DEF_FILE SDC_FILE TECH_LEF CELL_LEFS LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) == ""} { error "insertion_delay: $name is not set" }
}
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) != "" ? $::env(CORNER) : "slow"}]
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

# PORTS BY GROUP
set failures 0
set group_ports [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $ungrouped $name] >= 0} continue
  if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} continue
  set found {}
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $group; break }
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL: port $name is in [llength $found] port groups"
    incr failures
    continue
  }
  dict lappend group_ports [lindex $found 0] $name
}

# PORT REGISTERS
# A register whose data or scan input is reached from an input port of the group, and a register that
# launches a path to an output port of the group. Only buffers may stand between a scan port and its
# register, so the scan paths are found in functional mode too.
set clock_pins [dict create]
set register_groups [dict create]
foreach group [dict keys $groups] {
  if {![dict exists $group_ports $group]} {
    puts "FAIL: no port of group $group"
    incr failures
    continue
  }
  set inputs [get_ports -quiet -filter "direction == input" [dict get $group_ports $group]]
  set outputs [get_ports -quiet -filter "direction == output" [dict get $group_ports $group]]
  set registers {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
      if {[sta::object_type $pin] != "Pin" || [get_property $pin lib_pin_name] ni {D SI}} continue
      set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1} { lappend registers $clock_pin }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
      if {[sta::object_type $pin] != "Pin"} continue
      if {[get_property $pin is_register_clock]} { lappend registers $pin }
    }
  }
  foreach pin $registers {
    set name [get_full_name $pin]
    dict set clock_pins $name $pin
    if {![dict exists $register_groups $name] || [lsearch -exact [dict get $register_groups $name] $group] < 0} {
      dict lappend register_groups $name $group
    }
  }
}
puts "insertion_delay: [dict size $clock_pins] port registers in [dict size $group_ports] groups"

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
  dict set arrivals $name [list $clock [expr {($early + $late) / 2.0}]]
}

proc summary {values} {
  set values [lsort -real $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# REPORT BY GROUP
puts ""
puts "INSERTION DELAY AT THE PORT REGISTERS"
puts "layout $::env(DEF_FILE)"
puts "parasitics $parasitics"
puts "corner $corner, Liberty [join [lmap lib $::env(LIB_FILES) {file tail $lib}] {, }]"
puts "insertion in ps from the clock port to the register clock pin, rising edge, midway between early and late"
puts ""
puts [format "%-10s %-8s %9s %8s %8s %8s %8s" group clock registers min mean max skew]
foreach group [dict keys $groups] {
  set by_clock [dict create]
  foreach {name entry} $arrivals {
    if {[lsearch -exact [dict get $register_groups $name] $group] < 0} continue
    dict lappend by_clock [lindex $entry 0] [lindex $entry 1]
  }
  if {[dict size $by_clock] == 0} {
    puts [format "%-10s %-8s %9d %8s %8s %8s %8s  FAIL" $group - 0 - - - -]
    incr failures
    continue
  }
  foreach clock [lsort [dict keys $by_clock]] {
    lassign [summary [dict get $by_clock $clock]] count low mean high skew
    puts [format "%-10s %-8s %9d %8.1f %8.1f %8.1f %8.1f" $group $clock $count $low $mean $high $skew]
  }
}

# REPORT BY CLOCK
# The limits bind every port register of a clock together, whatever its group.
puts ""
puts [format "%-10s %9s %8s %8s %8s %8s %8s %8s  %s" clock registers min mean max skew limit skew_lim result]
set per_clock [dict create]
foreach {name entry} $arrivals { dict lappend per_clock [lindex $entry 0] [list [lindex $entry 1] $name] }
foreach clock [dict keys $insertion_limit] {
  if {![dict exists $per_clock $clock]} {
    puts [format "%-10s %9d %8s %8s %8s %8s %8d %8d  %s" $clock 0 - - - - [dict get $insertion_limit $clock] $skew_limit FAIL]
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $per_clock $clock]]
  lassign [summary [lmap entry $sorted {lindex $entry 0}]] count low mean high skew
  set ok [expr {$high <= [dict get $insertion_limit $clock] && $skew <= $skew_limit}]
  if {!$ok} { incr failures }
  puts [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f %8d %8d  %s" $clock $count $low $mean $high $skew \
    [dict get $insertion_limit $clock] $skew_limit [expr {$ok ? "PASS" : "FAIL"}]]
  puts [format "           earliest %s (%.1f), latest %s (%.1f)" [lindex $sorted 0 1] $low [lindex $sorted end 1] $high]
}
foreach clock [dict keys $per_clock] {
  if {![dict exists $insertion_limit $clock]} {
    puts "FAIL: [llength [dict get $per_clock $clock]] port registers on $clock, which has no limit"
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
